# Lathe-RCU

Lathe-RCU is the scan-response compare unit of a tester channel card. Every
cycle it sends one 16-channel stimulus word to the formatter, takes back the
16 compactor outputs of each of 16 devices under test, masks unknown bits with
a mask generator that mirrors the devices' ring-generator decompressor,
compares with expected data, raises a fail flag for each site and queues the
failing cycles into a 1,024-entry fail log that the host reads by DMA. It is
one flat block, `lathe_rcu`, in IHP SG13G2 at 120 MHz, with about 31,000
standard cells and 11 two-port SRAMs.

![Routed layout](runs/lathe_rcu_routed.png)

The picture is the final routed block of run 19 (2830.56 um by 1769.04 um,
supply wires hidden): the three SRAM strips in the north half, `u_seed` at
the west end of the logic band, the lanes under the response pins and all
529 signal pins on the south edge.

**Sign-off status: SIGNOFF PASS on run 19.** Run 19 is one
`make signoff SIGNOFF_ARGS=--record` in a fresh clone of commit c99d4f3 with
an empty build folder. It gave SIGNOFF PASS with 28 checks passed and every
own check passing. Its lock check was not applicable, since no copy of the
lock stood beside the clone; the release run on its build compared the lock
and passed. The figures below are run 19's, and its record is
`runs/routed_run19.rst`. Since run 19 the bench has one check more (the ring
chain read out after a ring reset), and the RTL and flow are unchanged.

**Release 1.1 (commit 70ee383) is the current release.** It is run 19's
build at a commit that differs from run 19's only in `README.md`, `doc/`
and `runs/`, and sign-off's release run on that build gave SIGNOFF PASS with
30 checks passed, the lock and record checks among them, and every own check
passing. Its hand-off views come from `make views` on run 19's database, and
its record is `runs/release_1_1.rst`.

Release 1.0 (commit cbf7d3f) has the RTL before commit 69f893d: its fail log
can lose entries at a queue depth below 6, and a `BIST_START` whose update
edge comes within two `clk_ring` edges after `rst_core_n` falls never runs.
Its record is `runs/release_1_0.rst`.

## Targets

| Target (the specification's) | Measured | Run |
|---|---|---|
| 120 MHz at slow, 1.08 V, 125 C with 5% OCV, 250 ps setup uncertainty | +0.297 ns worst setup slack in `func` and `bist` at slow, +5.469 ns in `shift` with `scan_en` timed; sign-off, extracted parasitics | run 19 |
| Hold at slow and fast, 50 ps uncertainty | worst +0.045 ns over all modes at slow, typical and fast (slow +0.223, fast +0.045 ns) | run 19 |
| Port budgets: responses, stimulus, flags 3.3 ns; ingress, egress 4.2 ns; ring 22 ns; 8 ns in shift | constraints accepted by sign-off's sdc, constrained and exceptions checks; port slack inside the setup figure above; `scan_en` met in `shift` with 5.498 ns of setup and 1.082 ns of hold slack at slow (`make scan-enable`) | run 19 |
| Starting utilization 50% | 50.01% at the floorplan (frozen outline, see RTL freeze); die area 5,007,374 um2 within the locked goal | run 19 |
| Static IR drop within 2% per rail at 1.25 times peak power (limit 1.6% at peak) | 1.25% (15.0 mV) on VDD and 1.12% (13.4 mV) on VSS at the peak workload's 90.82 mW (SRAM access power estimated from the Liberty energies), fed at the ten north taps | run 19 |
| Grid and via current under 70% of the LEF's DC limit at 125 C | worst 58.6% of the limit (a Metal1 VDD rail), Metal5 42.0%, TopMetal1 15.8%, vias at most 16.4%, at 1.25 times the IR run's current (`scripts/check_current_density.py`) | run 19 |
| DRC and LVS clean | DRC clean with the kit's main decks (0 markers; extra rules not run, see Tools), LVS clean, no router marker | run 19 |
| Response pin to fail flag at most four cycles | 4 cycles | bench `test=workload` |
| Pattern of N shifts in at most N + 8 cycles | N + 8 in every timed pattern | bench `test=workload`, `test=mixed` at D = 1 and 16 |
| About 32,000 standard cells (fail-capture queue of 2 to 6) | 30,838 after synthesis at a queue depth of 6; 29,275 counted by sign-off on the final netlist | run 19 |

Figures from the bench are those of the whole `signoff run` in run 19's
`make signoff`, as are the layout figures.

## Verification

The testbench (`tb/lathe_rcu_tb.sv`) checks the RTL against the reference
model in ten runs: the peak workload, mixed pattern lengths at D = 1 and
D = 16, the seed rules, memory BIST in mid-traffic and when idle, each reset
alone in mid-traffic, back-pressure, a lone failing site with the log empty
(`test=lone_site`), and `BIST_START` across a core reset
(`test=bist_after_reset`). All ten pass, with 100% of lines and 99.35% of
branches covered. Of sign-off's 30 drawn mutants 29 were
caught, and 20 of 20 in control logic. One survived, and it is equivalent in
RTL simulation:

- `clk_core` inverted at `A_BIST_CLK` of `u_exp0`: the macro uses that pin
  only while BIST runs, and port A then acts half a cycle early on commands
  that are held for the whole cycle. The March backgrounds are solid, and
  each read is followed by a write or by a read that expects the same value,
  so the capture registers judge the same data and the BIST passes. The extra
  edge when BIST ends finds the buffer write enable low. With the kit's
  zero-delay model every output is the same in every cycle, so the mutant is
  equivalent in RTL simulation.

The bench checks the round-robin order between sites. In `test=workload`,
where every queue stays non-empty, the fail log must come out as sites 0, 1,
..., 15, 0, ... from the reset. In `test=backpressure`, bursts on random sets
of sites must be served over the non-empty queues in turn, continuing after
the last site served. `test=backpressure` also drives each site to 65,534,
65,535, 65,536 and more drops with the log full and reads every `DROP_COUNT`,
which must stop at 65,535. `test=ring_reset` sweeps a pattern's start across
the update edge of `SITE_ENABLE` and `MASK_DISABLE` writes at D = 16 and
D = 1. Each pattern must keep one value for all its shifts, the next pattern
must take the new one, and the latest write that a pattern still takes must
move with D, as latching at the pattern's start in the compare stream
requires.
After a ring reset, `test=ring_reset` also shifts the whole 40-bit chain out
from the third `clk_ring` edge and requires every bit to read 0, the write bit
and the address field as well as the data field. The workload run also reports
its activity in the power window as figures (ingress beats, stimulus words,
fail-log writes and egress beats a cycle, and the share of compared bits that
fail).

`test=lone_site` enables one site at a time (0, 7 and 15) and makes it fail on
all 1,024 shifts of a pattern and then in bursts of 1 to 16 shifts. Every
failing shift must reach egress in shift order, entries whose flags came in
consecutive cycles must leave in consecutive cycles, and `DROP_COUNT` must
stay at 0. `make check-queue-depth` (`scripts/sim_queue_depth.sh`) runs the
same test with `FAIL_QUEUE_DEPTH` set to 2 in a copy of the RTL, since the
bench cannot set a parameter. It builds the bench without the 1 ns time unit
that sign-off's bench build gives, so `clk_core` runs at 8 time units a period
there against 50 for `clk_ring`, not at 8.333. The same run built with the
1 ns unit also passes, but the check does not run it that way.
`test=bist_after_reset` gives the update edge of a `BIST_START` write at each
of the first eight `clk_ring` edges after `rst_core_n` falls, with the reset
held for 2 us or released before the update edge. At each point `ing_ready`
must fall within its bound and the BIST must start. At four of the points the
whole BIST must end with `BIST_DONE` and `BIST_PASS`, and at the other twelve
a second core reset cuts it short to save simulation time. No start may run
twice, also when the core is reset just after it took the start.

The bench does not check the saturation of `INVALID_SEED_COUNT` and
`FRAME_ERROR_COUNT` at 65,535, the lag of the ring handshake for any write but
`BIST_START` (whose bound it checks at `ing_ready`), the eight-period bound of
a write that finds a transfer pending other than a `BIST_START` across a core
reset, or scan and `test_mode`. `test=bist_after_reset` keeps one phase
between the two clocks, and the delay from a flag to its egress entry is not
stated, so it is not checked. Its workload
run fills the pattern buffer before the power window, so ingress takes 0.395
beats a cycle in the window rather than the 0.5 of a stream that never
stalls. Verilator is a two-state simulator, so the bench's unknown-value
checks cannot fire there; `scripts/sim_four_state.sh` covers that in Icarus.

## RTL freeze

The outline was fixed at RTL freeze from the netlist of commit db08ddb at 50%
utilization, and `FROZEN_DIE` in `flow/config.mk` holds it:

| | Width (um) | Height (um) | Area (mm2) |
|---|---|---|---|
| Die | 2,830.56 | 1,769.04 | 5.007 |
| Core | 2,799.84 | 1,738.80 | 4.868 |

The RTL is that of commit 69f893d, its one change after the freeze. The
outline holds it at 50.01% utilization (cells 956,084 um2 with all 11,263
flops as scan flops, macros 1,478,431 um2).

## Test command

    make test

This runs sign-off's source checks (`lock`, `design`, `bench`, `coverage`,
`mutants`), the four-state simulation of the RTL, the bench's `lone_site`
run at a queue depth of 2, the flow from synthesis
through global placement with its constraint and floorplan checks, the early
sign-off run on the placed database, and the floorplan check against damaged
copies. CI calls it from `.ci/run`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `lathe_rcu` |
| `model/` | reference model (a SystemVerilog package) and the proof that the mask generator's polynomial is primitive |
| `tb/` | self-checking top-level testbench, ten runs |
| `doc/` | specification, interface, design review |
| `flow/` | ORFS configuration, constraints by mode, and the Tcl hooks for synthesis, floorplan, pins, macros, power grid, placement, scan stitching, clock tree, routing, ECO and views |
| `signoff/` | sign-off configuration and the locked limits; `signoff/pending` lists the open items while there are any |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `runs/` | run table and run records with report excerpts |

## Tools

The project needs these tools on the machine:

- `signoff` (1.6d), the project's sign-off command; only its SIGNOFF PASS is
  a sign-off
- OpenROAD-flow-scripts at `/opt/orfs/flow` with `openroad` and `yosys`
  (`read_slang` built in)
- Verilator 5.046 and Icarus Verilog (Debian package `iverilog`)
- the IHP SG13G2 PDK at `/opt/pdk`, including its two-port SRAM macros
- KLayout for the layout pictures, Python 3 for the small scripts

A flat block has no hierarchy to time across, so the specification's flat
timing script across levels does not apply.

Sign-off runs the kit's main DRC decks but not its extra rules
(`extra_rules = false` in `signoff/lathe_rcu.toml`), as a release run does for
a design of over 10,000 cells. On run 10 two of the extra decks had run for
over two hours without finishing when the run was stopped. The other extra
decks of that run found only the TopMetal1 slit markers that the split
trunks have since removed.

Sign-off's antenna check runs OpenROAD's `check_antennas`, which leaves out
the metal that an SRAM's LEF gives inside each input pin, so it passed nets
whose gates inside the SRAMs were over the ratio (`runs/routed_run12.rst`).
Sign-off's notes give a stricter form of the kit's antenna deck, which counts
no driver that joins a net only through a higher metal and so also reads the
wires inside the SRAMs up to their first gate. `make antenna-probe` runs it.
It is the project's own probe, not a sign-off check, and it fails on any gate
over the kit's ratio of 200. Sign-off's notes allow a ratio of up to 220 in
this deck; the probe does not. The flow runs it on the third ECO round's GDS
and puts a diode on the net of each pin that its markers lead to (the antenna
round), since which nets go over moves from run to run with the routes. The
SRAM pins of run 12's probe (`flow/antenna_sram_pins.txt`) get a diode before
global routing. `make signoff` runs the probe again on the final GDS, beside
sign-off.

## Make targets

| Target | What it builds |
|---|---|
| `synth`, `floorplan`, `global-place`, `place` | ORFS stages in `build/lathe_rcu/`, each restarting when its inputs change |
| `ci-flow` | synthesis through global placement from a clean build, with the constraint and floorplan checks |
| `early` | `signoff run --early` on the placed database |
| `check-floorplan`, `check-floorplan-fault` | floorplan and scan targets, and the same check on damaged copies |
| `timing`, `picture` | placed timing report and the layout picture |
| `stitch`, `cts`, `grt`, `route`, `gds` | back-end stages in `build/lathe_rcu/backend/`, from the placed database |
| `views` | hand-off views of the final database: GDS, LEF, Liberty (slow, typical, fast, each in a run of its own and written without the SDC's driving cell), netlist with the antenna diodes, SPEF, and a stand-alone SDC for each mode |
| `views-check`, `views-check-fault`, `views-arcs`, `views-lef-check` | the SDCs read back on the views alone, the same checks on damaged copies, the models' port arcs against the block's own timing, and the abstract's taps, pin order and top layer |
| `eco` | three rounds of `flow/scripts/eco.tcl`, each on sign-off's extraction of the database before it (`build/lathe_rcu/backend/eco`, `eco_2`, `eco_3`), then the antenna round (`antenna`): the strict antenna probe on the third round's GDS and a diode on the net of each pin that its gate markers lead to (`flow/scripts/antenna_round.tcl`), then the final report and GDS |
| `sram-clock` | the SRAM clock pins' lead on their launch and capture registers at slow and fast, from sign-off's extraction of the final database (after `make signoff`) |
| `scan-enable` | `scan_en` slack and insertion delay in `shift` at slow and fast, from sign-off's extraction of the final database (after `make signoff`) |
| `clock-insertion` | clock insertion delay from `clk_core` and `clk_ring` to the registers at slow, typical and fast (after `make signoff`) |
| `antenna-probe` | the kit's antenna deck in the stricter form of sign-off's notes on the final GDS (about 30 minutes); it fails on any gate over the ratio and then lists the input pins of those gates (`antenna_pins.txt`) |
| `ir-pictures` | `runs/lathe_rcu_ir_vdd.png` and `runs/lathe_rcu_ir_vss.png`, the static drop on Metal1 from the node voltages of the last `make signoff` |
| `routed-picture` | `runs/lathe_rcu_routed.png`, the final layout without supply wires |
| `signoff` | the whole `signoff run` on the final database with the strict antenna probe beside it, then the project's own checks and the `scan-enable` and `sram-clock` reports; `SIGNOFF_ARGS=--record` also writes the run's figures to `runs/signoff.csv` |
| `check-four-state`, `check-queue-depth`, `check-bist-netlist`, `check-scan`, `check-current-density`, `check-own-faults` | the project's own checks |
