# Grysbok-CAL

Grysbok-CAL is the full-polarization Jones calibration engine of a dual-polarized
array beamformer, for one tile of eight elements in IHP SG13G2 at 115.2 MHz.
Four identical hardened partitions (`cal_partition`) each sample a quarter of
the band, correlate every element pair into four two-port SRAMs, solve each
element's 2x2 complex Jones matrix by alternating least squares and invert the
result into beamformer weights. The top (`grysbok_cal`) deals the filterbank
vectors to the partitions, carries the beam bus through three register stages,
merges the weights onto a 128-bit valid/ready port, and holds the ring node, an
IEEE 1149.1 TAP and memory BIST for all twenty SRAMs.

![routed top](runs/images/grysbok_cal_closure6.png)

Routed `grysbok_cal` as released (run `top_closure_6`, whose databases
release 1.0 rebuilt byte for byte; colours by unit, partitions grey, north at
the top): the four partitions in the corners, and the vector dealer, beam
pipeline and weight merge in the spine and the trunks between them.

## Status

**Release 1.0 is commit `e2dc0eb`** (record `runs/release_1_0.rst`). Both
levels are signed off on it:

- `make signoff` of that commit from a fresh clone with an empty build
  folder, in one invocation (6 h 20 min), passed all 11 of its steps:
  `SIGNOFF PASS` for `cal_partition` (30 checks) and for `grysbok_cal` (31
  checks), the random starts, the scan shift simulation, the chain
  descriptions, the four-state check, memory BIST through the TAP with and
  without injected faults, the views and the own checks;
- `signoff run --release` passed at both levels on the build of a second
  `make signoff` of the same commit in another checkout, whose sign-off runs
  read the same files (the GDS aside, which differ in time stamps only) and
  report the same figures.

The RTL was frozen at commit `416a38d`; two changes have been made since,
each named in its commit with its reason: the partitions' clock gates are
held open in reset (the gate-level bench from random starts), and the scan
links into the partitions pass AND gates with `scan_en` (a functional path
into a partition's scan input, and the equivalence checks' tool rows).

**Release 1.1 is under way** (open): it closes three items of release 1.0's
list by ECOs on its databases, which `make` still builds as before.

- The partition's metal-only antenna ECO (`make part-antenna-eco`, run
  `partition_antenna_eco`) routes again the six nets on which the antenna
  probe found 12 gates over 200, and only those: the probe now finds 0 gates
  in the partition's layout, and the ECO's sign-off run and its run with the
  release bars both end `SIGNOFF PASS` (31 checks, `frozen` with 0 cells
  changed and 6 nets rerouted).
- Both levels' LEF abstracts carry every pin's antenna figures by layer
  (`flow/views/pin_antenna.py`), and the top's ECO stage (`make
  top-antenna-eco`) puts the partition's figures on release 1.0's routed top
  in place of the half share that its partition-input antenna ECO gave in
  its session.
- `make signoff` builds release 1.1 (release 1.0's flows, both ECOs, both
  levels' sign-off runs with and without the release bars, the antenna probe
  of both levels and the own checks). It has not yet run from a clean
  checkout. The top's ECO had its sign-off run in run
  `peak_power_scan_enable`: `SIGNOFF PASS` (31 checks; `frozen` 0 changes,
  0 cells added, 0 nets rerouted); its run with the release bars has not
  been made.

**Peak-workload power and the scan enable** (open, run
`peak_power_scan_enable`): both levels now take power and static IR over the
workload run's first integration, with every correlator running, and the
capture mode times `scan_en` as data under a protocol in which the tester
holds `clk_core` for two edges while it changes (`doc/scan_handoff.rst`).

- The partition's sign-off run on this build ends `SIGNOFF PASS` (30
  checks): 26.114 mW over the integration (28.666 mW over the whole run),
  drop 0.067%, and `scan_en` reaches its 3,143 scan enables with 9.120 ns of
  setup and 9.090 ns of hold slack.
- The top's sign-off run on the same build ends `SIGNOFF PASS` (31
  checks): 174.628 mW over the integration (182.676 mW over the whole run),
  drop 0.587% against its share of 0.6% (0.595% over the whole run), and
  `scan_en` reaches its 5,275 endpoints with 5.32 ns of setup and 4.93 ns of
  hold slack. No repair of the grid was needed. The top's layout is release
  1.0's: its figures and picture equal run `top_closure_6`'s.
- The top's layout was built from commit `0a06187`, whose capture
  constraints had a first form with the same hold checks; a second build
  from commit `5daa771`'s files gave the same final DEF and netlist byte for
  byte.

How the layout got there is in the run records (`runs/index.rst`): the
partition on an outline at 53% (run `partition_closure`) with a second ECO
round on its routed database (`partition_eco2`); the top rebuilt on the
signed-off partition's views (`top_closure_4`), with a timing ECO that routes
it afresh, a second timing round that also draws the spine jumpers, an
antenna ECO and an antenna ECO at the partitions' inputs (`top_closure_5`,
`top_closure_6`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vector step at two lanes | at most 112 / L + 1.67 = 57.67 cycles | 57 cycles | bench `test=workload`, `release_1_0` |
| Correlator lanes | 2 to 4, nearest 17,000 instances | 2 | `partition_lanes` (choice), `release_1_0` (bench) |
| 2x2 inversion | at most 28 cycles | 25 cycles | bench `test=workload`, `release_1_0` |
| Partition outline | 1.6:1 at 53% +- 1 point, 2.296 to 2.384 mm² | 1.600 at 53.49%, 1935.36 x 1209.60 um (2.341 mm²) | own check `partition-shape`, `release_1_0` |
| Partition size | 64,000 cells (limit; estimate 17,000 instances) | 29,655 logic cells synthesized (32,018 cells), 39,502 placed | `release_1_0` |
| Partition setup, slow, all modes | closed | +0.125 ns | `release_1_0` |
| Partition hold, fast, all modes | closed | +0.052 ns | `release_1_0` |
| Partition slew and capacitance | Liberty and SDC limits | 0 pins over (25 slew and 14 capacitance in `partition_closure`) | `release_1_0` |
| Partition clock-pin slew | 150 ps at typical | 105.9 ps (320.4 ps in `partition_closure`) | `release_1_0` |
| Partition power, first integration | (the workload of the drop) | 26.114 mW (28.666 mW over the whole run) | `peak_power_scan_enable` |
| Partition static IR drop, first integration | 1.0% of the 2% budget | 0.067% (0.069% over the whole run in `release_1_0`) | `peak_power_scan_enable` |
| Partition hold buffers | under 10% of cell area | 3.44% | own check `hold-buffers`, `release_1_0` |
| Partition DRC, LVS, antennas | clean | clean | `release_1_0`, `partition_antenna_eco` |
| Partition antenna probe | (own probe, `make strict-antenna-partition`) | 0 gates over 200 (12 in release 1.0, worst 282.3) | `partition_antenna_eco` |
| Partition antenna ECO | metal only, bounds written before the run | `frozen`: 0 cells added, removed, resized or moved, 6 nets rerouted (bound 6); setup +0.120 ns, `SIGNOFF PASS` and `--release` `SIGNOFF PASS` | `partition_antenna_eco` |
| Partition sign-off | `signoff run` SIGNOFF PASS | SIGNOFF PASS, 30 checks, with the power window and `scan_en` in capture (`peak_power_scan_enable`, whose first whole run beside the top's detailed route failed `rtl` alone in the same way); release 1.0 SIGNOFF PASS, 30 checks, and `--release` SIGNOFF PASS; three earlier whole runs on this layout failed `rtl` alone where the check's proof fell back to a weaker one after a slow start beside other runs (`clean_signoff_1`) | `release_1_0` |
| Scan enable, capture mode | setup and hold closed under the held-clock protocol | partition +9.120 ns setup (slow), +9.090 ns hold (fast), 3,143 endpoints; top +5.320 ns setup (slow), +4.930 ns hold (fast), 5,275 endpoints | own check `scan-enable-timing`, `peak_power_scan_enable` |
| Scan chains | 16 chains balanced within 1% | 16 chains of 1,112 to 1,114 flops (top 327 or 328, partition 785 or 786) | `make chains`, `release_1_0` |
| Top global route | no overflow (review B1, B2, P6) | 4 gcells over, cleared by detailed routing (19 iterations) | `top_closure_3`, `top_closure_4` (open) |
| Top setup and hold, all modes | closed | setup +0.227 ns at slow, hold +0.018 ns at fast; recovery and removal met; flat across both levels +0.111 and +0.018 ns (own check `flat-timing`, on release 1.1's partition) | `release_1_0`; flat `peak_power_scan_enable` |
| Top `tdo` timing (review O6) | met in func and bist | +1.433 ns setup at slow, +25.2 ns hold | `top_final` |
| Top power, first integration | (the workload of the drop) | 174.628 mW with the partitions at 26.114 mW each (182.676 mW over the whole run) | `peak_power_scan_enable` |
| Top static IR drop | 0.6% of the 2% budget | first integration: VDD 0.574%, VSS 0.587% (whole run 0.584% and 0.595%); shift VDD 0.323%, VSS 0.344%; both levels 0.654% at `VSS` (0.624% at `VDD`) over the integration and 0.367% in shift, of 1.6% (own check `shift-ir`) | `peak_power_scan_enable` |
| Top hold buffers | under 8% of cell area | 1.95% | own check `hold-buffers`, `release_1_0` |
| Top size | 37,000 cells (limit) | 18,505 synthesized, 36,618 placed | `release_1_0` |
| Top DRC, LVS, antennas | clean | DRC clean on the main rule sets (extra sets not run), LVS clean, routing clean, 0 antenna nets | `release_1_0` |
| Top antenna probe | (own probe, `make strict-antenna`) | release 1.0: 12 gates over 200 on nets inside the partition, worst 282.3, the same in its GDS alone, where release 1.1's partition ECO finds 0; release 1.1's top not yet probed | `top_closure_6`, `partition_antenna_eco` (open) |
| Top clocks and electrical | port skew 0.5 ns, clock slew 150 ps, Liberty and SDC limits | port skew 0.340 ns, clock slew 79.5 ps, 0 slew and 0 capacitance pins over (worst 272.5 of 300 fF, 2.352 of 2.507 ns) | `release_1_0` |
| Block testbench | every run passes | 15 of 15 bench items on the RTL, `gatesim` 20 of 20 on the netlists of both levels; 130 of 130 runs from random starts (seeds 4 to 16) | `release_1_0` |
| Coverage | 90% lines and branches | block 99.34% and 98.94%, partition 99.45% and 99.04% | `release_1_0` |
| Mutants | 85% of 30, 70% of 20 control | block 26 of 30 and 14 of 20, partition 26 of 30 and 16 of 20 | `release_1_0` |
| Scan shift simulation | every chain loads, captures and unloads | block 107,504 bits of 16 chains, no mismatch (final netlists of both levels, held-clock protocol); the partition alone 19,195 bits, no mismatch | `make scan-shift`, `peak_power_scan_enable` |
| Memory BIST through the TAP | all 20 macros, faults found | pass; two injected faults reported at their macros | `make netlist-bist`, `release_1_0` |

The figures come from the runs of release 1.0 (`runs/release_1_0.rst`:
`make signoff` of commit `e2dc0eb` and `signoff run --release` at both
levels; both builds give the same figures) except where a row names another
run. Each run record names its
stage and quotes its reports; the whole sign-off runs are quoted in
`runs/excerpts/`.

## Tools

The project needs the `signoff` command, which is its sign-off, together with
OpenROAD-flow-scripts and OpenROAD, Yosys with `read_slang`, Verilator, Python 3
with numpy and pytest, and the IHP SG13G2 kit with its SRAM macros at
`$PDK_ROOT/ihp-sg13g2`. Only `SIGNOFF PASS` from `signoff run` counts as signed
off.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/`, `partition/`, `top/`) |
| `tb/` | the block testbench, written from the specification |
| `model/` | the bit-accurate reference model and the case generator |
| `tests/` | unit benches, model tests, cases (`tests/cases/`) and the floorplan check test |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and the project's Tcl stages for both levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, numerics, integration notes, review table |
| `runs/` | the run table and run records |

## Building and testing

    make ci                 # the test command: what CI runs on every landing
    make part-final         # partition: synthesis to GDS, ECO included (build/cal_partition/6_final.*)
    make top-final          # top on the partition's views, synthesis to GDS, timing and antenna ECOs included (build/grysbok_cal/6_final.*)
    make signoff            # both levels from the sources to GDS with release 1.1's ECOs, their sign-off runs, the probes and the own checks
    make views              # hand-off views of both levels into build/views/ (GDS, LEF, Liberty, Verilog, SPEF, SDC)
    make chains             # the 16 chain descriptions from the final netlists into build/chains/
    make random-starts      # the block bench on the RTL from random starts, seeds 4 to 16
    make scan-shift         # scan shift simulation of the final netlists through all 16 chains
    make netlist-xcheck NETLIST=final   # four-state check of the control outputs after reset (Icarus)
    make netlist-bist NETLIST=final     # memory BIST of all 20 macros through the TAP, and a run with two injected faults
    make own-checks         # flat timing, partition shape, channel widths, hold-buffer share, shift IR drop, both levels' sum, scan_en in capture
    make part-antenna-eco   # release 1.1: the partition's metal-only antenna ECO (build/cal_partition_eco/6_final.*)
    make top-antenna-eco    # release 1.1: the top on that partition, its abstract with antenna figures (build/grysbok_cal_eco/6_final.*)
    make strict-antenna     # probe: the kit's antenna deck on the top's GDS, a diode counted only below the layer (45 min)
    make strict-antenna-partition  # the same probe on the partition's GDS (11 min)
    bash tests/run_units.sh # model tests and unit benches

`make ci` runs `signoff lock`, the unit benches, `signoff run --only
lock,design,bench,mutants` and `--only lock,design,coverage` on the block, the
partition flow through placement with its constraint and floorplan checks,
and `signoff run --early` on the placed partition and on the synthesized top.
It ends with a line `ci: N passed, N failed`, and on a clean checkout takes
about 15 minutes.

`make signoff` takes several hours and runs outside CI (release 1.0's took 6
h 20 min in one invocation; release 1.1 adds both ECOs and the runs with the
release bars). Its failures are the next work. Build results go to `build/`,
which may be a link to a cache folder. Stages rerun when the content of their
inputs changes. The partition's stages run at 8 threads and the top's at 12,
because results depend on the thread count. Steps that need nothing from each
other run side by side (`scripts/signoff.sh`): the random starts beside the
partition's flow, the partition's sign-off runs and probe beside the top's
flow, and the top's sign-off runs and probe beside the views and the netlist
simulations; the own checks come last.

## Open items

The sign-off misses are listed in `signoff/pending` with their figures. In
short:

- The top's drop over the integration, 0.587% at `VSS`, is 0.013 points
  under its share of 0.6% (run `peak_power_scan_enable`); a grid change at
  the top, or more current in its own cells, can take it over.
- The top's signed-off layout was built from commit `0a06187`'s files
  (capture constraints' first form). A second build from commit `5daa771`'s
  files, on the same partition databases, gave the same databases at every
  stage and the same final DEF and netlist byte for byte. One session of the
  tree stage's capture hold repair, run alone from another checkout,
  mirrored two clock buffers the other way; its cause was not found (run
  `peak_power_scan_enable`).
- The power window follows the requirements, which name integration as the
  peak workload; the solve draws more at the partition (28.666 mW over the
  whole run against 26.114 mW), and the drop of the solve alone is not
  measured.

- Both levels are signed off at release 1.0 (`runs/release_1_0.rst`); the
  `--release` runs were made on the second checkout's build of the same
  commit, not on the one-invocation build, whose files they equal.
- The partition's `rtl` check is sensitive to the machine's load: of the
  whole runs on the released layout, three failed `rtl` alone, each where the
  check's first proof had not ended after about 35 to 40 minutes and a weaker
  proof reported registers as different (`runs/clean_signoff_1.rst`).
  `make signoff` gives that run eight cores and runs the top's flow beside it
  at a lower priority; it passed so in both builds of release 1.0.
- `test=test_clocks` judges the shift bursts of a netlist by the data that
  the last capture left in chain 0 shifting past `ring_out_data`'s flops; a
  stitch order that put those flops among equal bits would make it fail.
- The spine jumpers are drawn by the second timing ECO round on the routed
  top, not by the power grid stage, which would rebuild the top; two `VSS`
  and three `VDD` column pieces lie over a strap of the other net and get
  none. The top's drop over the integration (0.57% and 0.59%) is close to its 0.6% share.
- Keeping the other nets' wires in the first ECO's route did not converge
  (11,758 violations after five iterations); the later ECO stages keep them
  by routing from the saved guides, which needs a new net to take the guides
  of the net at its driver's input.
- The four-state RTL run of `netlist-xcheck` uses a patched copy of five
  statements that Icarus 13 does not parse (`tests/netlist/icarus_rtl.patch`);
  the netlist runs need no patch.
- Mutant survivors are listed in `tb/README.rst`.
- Skipped: the kit's extra DRC rule sets at the top (`decks.extra_rules =
  false`, as at a release over 10,000 cells), see row `top_drc_extra`. The
  set with LU.c and LU.c1 needs an estimated 10 to 14 hours on one thread
  there, because the spine and trunk rows' substrate-tie strips are single
  polygons of up to 4,211 um (run `top_drc_extra`);
  `signoff/grysbok_cal_extra.toml` runs the six sets and has not been run.
- Antenna probe (the kit's antenna deck with a diode counted only where it
  joins the gate below the layer, `make strict-antenna`, 45 min on the top):
  release 1.0's top showed 12 gates over 200 inside the partition (200.6 to
  282.3). They are five SRAM address pins' gates and one `and2` input, not
  the cells that run `top_closure_6` named, and the partition's antenna ECO
  of release 1.1 clears them (0 gates in the partition's layout, run
  `partition_antenna_eco`). The probe of the top on that partition has not
  run yet. The 80 gates behind the partitions' input pins that the probe
  found before (worst 584.8) are cleared by the partition-input antenna ECO
  (`make top-eco4`).
- The partition-input antenna ECO gives each partition pin, in its session,
  half the gate area that it reaches inside the partition, a share set
  against the probe's run, and buffers 267 pins. Release 1.1's abstract gives
  the real figures by layer, but OpenROAD's `check_antennas`, which the top's
  flow and `signoff`'s antenna check run, takes a macro pin's largest entry at
  every layer. It therefore counts each input's diode from the pin's layer,
  and at 35 inputs that diode joins only at Metal4 or Metal5, so only the
  probe judges those pins; the top keeps the ECO's buffers.
- `make views` builds every view of both levels from the final databases
  (`build/views/`); no chip-level flow has read them.
