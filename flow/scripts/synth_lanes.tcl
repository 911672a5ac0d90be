# Lane hierarchy

# Keep every lane a module of its own. Flat synthesis would merge the lanes' expected and mask
# copies into one register each, which brings back the fan-out that the copies exist to avoid.
setattr -mod -set keep_hierarchy 1 $::env(LANE_MODULE)*
