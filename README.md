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

![routed partition](runs/images/cal_partition_closure.png)

Routed `cal_partition` (run `partition_closure`, colours by unit, SRAMs grey,
north at the top): the Jones SRAM along the north edge, the four accumulator
SRAMs in two rows at the east end of the south edge with the correlator in
the channel between them, the solver north of them, and every port on the
east edge.

## Status

The block is not signed off; its partition is. The RTL was frozen at commit `416a38d`; two
changes have been made since, each named in its commit with its reason: the
partitions' clock gates are held open in reset (the gate-level bench from
random starts), and the scan links into the partitions pass AND gates with
`scan_en` (a functional path into a partition's scan input, and the
equivalence checks' tool rows).

The partition was rebuilt on an outline at 53% of its final layout (run
`partition_closure`), and a second ECO round on its routed database (run
`partition_eco2`) sized up the drivers of the nets that cross the upper SRAM
row and split the registers whose clock wire crosses it onto buffers beside
them. Its second whole `signoff run` gave **SIGNOFF PASS** for `cal_partition`
(29 checks passed). The first whole run on the same files had failed only
`rtl` (82 registers unmatched, 76 undecided), which passed alone and in the
second run; the cause of that difference is not known.

The top was rebuilt on the partition of `partition_closure`, routed clean and had a whole
`signoff run` on its hand-off (run `top_closure_2`, on the flow of commit
`d97e6ce`): SIGNOFF FAIL. Equivalence, RTL, LVS, routing, grid, power,
mutants and coverage pass; `crossings` failed on a configuration entry that
the scan link gates left matching nothing (removed, and the second whole run
on the same hand-off, with `--record`, passed it with 22 checks); `drc` fails on 17 TopMetal2 spacing errors (TM2.bR) along the
north edge, where the wider die left a 2 um power-grid sliver beside the last
full strap. Open: hold at the slow corner, port skew and the gate's slew, from
the top group's tree spreading over 0.87 ns; setup on the scan paths and four
weight-merge endpoints; 96 antenna nets; VSS drop 1.38% from a misplaced
tap; one gate-level test. Every miss stands in `signoff/pending` with its
figure and cause.

A third top build (run `top_closure_3`) carries the answers to those misses:
the TopMetal2 strips moved clear of the wide straps, VSS taps paired with the
VDD taps, the top group's leaves balanced to its mean, hold repaired at both
corners, a fifth of the slew and capacitance limits kept in hand, and the
scan ports bounded like the reset pins outside shift (with that constraint,
`crossings`, `constrained`, `exceptions` and `sdc` pass on the
`top_closure_2` hand-off). It reached global route with -0.196 ns of setup,
but its first detailed route ended with ten shorts of one repair buffer's net
over a partition. The second, with that buffer moved, came to 3 violations
and was stopped while routing their nets again, so the build has no sign-off.
The next build, from synthesis on the views of the signed-off partition,
reached global route with 4 overflowing gcells (170 before the stray buffer
was moved ahead of global routing) and -0.460 ns of setup; its detailed route
was running at this writing.

![routed top](runs/images/grysbok_cal_closure2.png)

Final top (run `top_closure_2`, colours by unit, partitions grey): the vector
dealer, beam pipeline and weight merge in the spine and the trunks between the
four partitions.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vector step at two lanes | at most 112 / L + 1.67 = 57.67 cycles | 57 cycles | bench `test=workload` |
| Correlator lanes | 2 to 4, nearest 17,000 instances | 2 | `partition_lanes` |
| 2x2 inversion | at most 28 cycles | 25 cycles | bench `test=workload` |
| Partition outline | 1.6:1 at 53% +- 1 point, 2.296 to 2.384 mm² | 1.600 at 53.49%, 1935.36 x 1209.60 um (2.341 mm²) | `partition_eco2` |
| Partition size | 64,000 cells (limit; estimate 17,000 instances) | 29,655 synthesized | `partition_closure` |
| Partition setup, slow, all modes | closed | +0.125 ns | `partition_eco2` |
| Partition hold, fast, all modes | closed | +0.052 ns | `partition_eco2` |
| Partition slew and capacitance | Liberty and SDC limits | 0 pins over (25 slew and 14 capacitance in `partition_closure`) | `partition_eco2` |
| Partition clock-pin slew | 150 ps at typical | 105.9 ps (320.4 ps in `partition_closure`) | `partition_eco2` |
| Partition static IR drop, workload | 1.0% of the 2% budget | VDD 0.049%, VSS 0.069% | `partition_eco2` |
| Partition hold buffers | under 10% of cell area | 3.44% | own check `hold-buffers`, `partition_eco2` |
| Partition DRC, LVS, antennas | clean | clean | `partition_eco2` |
| Partition sign-off | `signoff run` SIGNOFF PASS | SIGNOFF PASS, 29 checks (a first run on the same files failed `rtl` only) | `partition_eco2` |
| Scan chains | 16 chains balanced within 1% | 16 chains of 1,116 or 1,117 flops (top 327 or 328, partition 789) | `partition_route`, `top_route` |
| Top global route | no overflow (review B1, B2, P6) | 138 gcells over, cleared by detailed routing (41 iterations) | `top_closure_2` (open) |
| Top setup and hold, all modes | closed | setup -1.549 ns (scan inputs into ring and TAP flops), -1.119 ns on scan outputs, -1.008 ns on four weight-merge endpoints; hold -0.916 ns at slow from the partitions into the weight merge (212 endpoints), -0.096 ns at fast; recovery met | `top_closure_2` (open) |
| Top `tdo` timing (review O6) | met in func and bist | +1.433 ns setup at slow, +25.2 ns hold | `top_final` |
| Top static IR drop | 0.6% of the 2% budget | VDD 0.58%, VSS 1.38% (workload), the west VSS tap 236 um from its VDD tap | `top_closure_2` (open) |
| Top hold buffers | under 8% of cell area | 2.25% | own check `hold-buffers`, `top_closure_2` |
| Top size | 37,000 cells (limit) | 18,505 synthesized, 34,194 placed (5,731 diodes) | `top_closure_2` |
| Top DRC, LVS, antennas | clean | 17 TM2.bR errors on the main rule sets (extra sets not run), LVS clean, routing clean, 96 antenna nets | `top_closure_2` (open) |
| Block testbench | every run passes | 10 of 10 runs | `signoff run --only bench` |
| Coverage | 90% lines and branches | block 99.3% and 98.9%, partition 99.4% and 98.6% | `signoff run --only coverage` |
| Mutants | 85% of 30, 70% of 20 control | block 26 of 30 and 14 of 20, partition 26 of 30 and 15 of 20 | `signoff run --only mutants`, `partition_closure` |
| Scan shift simulation | every chain loads, captures and unloads | partition 19,182 bits, no mismatch; block 107,504 bits of 16 chains, no mismatch (final netlists of both levels) | `make scan-shift`, `top_closure_2` |

The figures come from the runs in `runs/index.rst`: the partition's from run `partition_eco2` (flow of commit `c4db2a0`) or, where a row names it, `partition_closure` (flow of commit `48175da`), the top's from run `top_closure_2` (flow of commit `d97e6ce`) except where a row names `top_final`.
Each run record names its stage and quotes its reports. The whole sign-off
runs are quoted in `runs/excerpts/`.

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
    make top-final          # top on the partition's views, synthesis to GDS (build/grysbok_cal/6_final.*)
    make signoff            # both levels from the sources to GDS, both sign-off runs and the own checks
    make views              # hand-off views of both levels into build/views/ (GDS, LEF, Liberty, Verilog, SPEF, SDC)
    make chains             # the 16 chain descriptions from the final netlists into build/chains/
    make random-starts      # the block bench on the RTL from random starts, seeds 4 to 16
    make scan-shift         # scan shift simulation of the final netlists through all 16 chains
    make netlist-xcheck NETLIST=final   # four-state check of the control outputs after reset (Icarus)
    make netlist-bist NETLIST=final     # memory BIST of all 20 macros through the TAP, and a run with two injected faults
    make own-checks         # flat timing, partition shape, channel widths, hold-buffer share, shift IR drop and both levels' sum
    bash tests/run_units.sh # model tests and unit benches

`make ci` runs `signoff lock`, the unit benches, `signoff run --only
lock,design,bench,mutants` and `--only lock,design,coverage` on the block, the
partition flow through placement with its constraint and floorplan checks,
and `signoff run --early` on the placed partition and on the synthesized top.
It ends with a line `ci: N passed, N failed`, and on a clean checkout takes
about 15 minutes.

`make signoff` takes several hours and runs outside CI. Its failures are the
next work. Build results go to `build/`, which may be a link to a cache
folder. Stages rerun when the content of their inputs changes. The partition's
stages run at 8 threads and the top's at 12, because results depend on the
thread count.

## Open items

The sign-off misses are listed in `signoff/pending` with their figures. In
short:

- Partition (`runs/partition_eco2.rst`): signed off. The first of its two
  whole runs failed `rtl` on the same files on which the second passed; the
  cause is not known. The top has not yet been built on this partition: its
  figures below rest on the partition of `partition_closure`.
- Top (`runs/top_closure_2.rst`): the top group's registers spread over
  0.87 ns about their mean at the slow corner, so 534 port registers are over
  the skew limit and hold misses at slow from the partitions into the weight
  merge. The top group's shift gate drives the clone trees' long wire (4.148 ns
  of slew, 660.8 fF). The west VSS tap fell one column east of its VDD tap on
  the wider die (VSS 1.38%). pdngen leaves 2 um TopMetal2 slivers beside the
  edge straps (17 TM2.bR errors), and removing them disconnected the
  partitions' VDD in the grid check; the power grid stage now moves the
  strips clear instead (run `top_closure_3`, not yet signed).
- Top scan paths: outside shift the scan ports are now bounded to one core
  period without clock latency, which removes the func misses from `scan_in`
  into ring and TAP flops and to `scan_out`; their slack has not yet been read
  on a routed top. In shift, where the tester uses them, every output met
  setup in `top_closure_2` (22.9 ns of slack at slow on the worst output).
- Top routing: legalisation can leave a repair buffer in the port rows under
  a partition, whose net the router then takes over the partition (ten
  shorts in the first route of `top_closure_3`). The global route stage now
  moves such cells to the partition's spine or trunk side first (overflow 170
  to 4 gcells on the next build).
- Top gate-level bench: `test=test_clocks` fails on the final netlist, because
  it reads the ring node's forwarded count while the chains shift, and the
  ring node's output flops are in chain 0.
- The top's antenna nets: 96 after the clean route. The antenna ECO on the
  routed database (305 diodes on 300 nets, the other nets' routes kept) left
  9 antenna nets and no routing violation, but its reroute sent nets of the
  vector dealer round the crowded trunk (67 slew and 64 capacitance pins over,
  up to 10.48 ns and 1,480 fF), so the hand-off keeps the clean route. 73 of
  the 96 nets carry diodes. On `csr_rdata[100]`, read in full, the required
  ratio rises (to 40,308) only at Metal5, so its diode joins the gate only
  through Metal5 and does not protect it on the lower layers; the other 72
  were not read net by net. The 23 nets without a diode span 168 to 306 um
  but one (1,371 um); the flow gives diodes only to nets over 300 um that
  carry no clock.
- The four-state RTL run of `netlist-xcheck` uses a patched copy of five
  statements that Icarus 13 does not parse (`tests/netlist/icarus_rtl.patch`);
  the netlist runs need no patch.
- Mutant survivors are listed in `tb/README.rst`.
- Skipped: the kit's extra DRC rule sets at the top (`decks.extra_rules =
  false`, as at a release over 10,000 cells), see row `top_drc_extra`.
- Not run: the kit's stricter antenna deck on the top's GDS, which would show
  the antennas at the partitions' edges that `signoff` does not see.
- Not done: release 1.0. No `make signoff` from a clean checkout has given the
  figures above. `make views` built the views of both levels from the hand-off
  of run `top_closure_2` and its partition (`build/views/`), and `make chains`
  the 16 chain descriptions.
