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

![placed partition](runs/images/cal_partition_place.png)

Placed `cal_partition` (run `partition_place`, colours by unit, SRAMs grey): the Jones SRAM along the north
edge, the four accumulator SRAMs at the east end of the south edge with the
correlator in the channel between them, the solver north of them, and every
port on the east edge.

## Status

The design is not signed off. The RTL of both levels is complete and passes
the block testbench. The partition is placed on its designed floorplan. The
scan chains, clock trees, routing, GDS and a whole `signoff run` are the next
pass. RTL freeze has not been declared.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Vector step at two lanes | at most 112 / L + 1.67 = 57.67 cycles | 57 cycles | bench `test=workload` |
| Correlator lanes | 2 to 4, nearest 17,000 instances | 2 | `partition_lanes` |
| 2x2 inversion | at most 28 cycles | 25 cycles | bench `test=workload` |
| Partition placed setup, slow | WNS no worse than -0.43 ns before the full pass | +0.228 ns, TNS 0 | `partition_place` |
| Partition outline | 1.6:1 at 53% | 1.600 at 52.4% | `partition_place` |
| Partition size | about 17,000 instances (estimate) | 35,957 placed | `partition_place` (open) |
| Top placed setup, slow | WNS no worse than -0.43 ns before the full pass | +0.04 ns, TNS 0 | `top_place` |
| Partition global route | no overflow | 0 on Metal2 to Metal5 | `partition_groute` |
| Partition setup after global route, slow | closed | +0.052 ns, TNS 0, after repair (-2.784 ns before) | `partition_groute` |
| Top global route | no overflow (review B1, B2) | did not converge: 11,825 gcells after 5 iterations, trunks short of tracks | `top_groute` (open) |
| Block testbench | every run passes, under 40 s | 10 of 10 runs, about 20 s | `signoff run --only bench` |
| Mutants | 26 of 30, 14 of 20 control | 26 of 30, 14 of 20 | `signoff run --only mutants` |
| Top size | 19,000 cells (limit) | 18,395 synthesized, 25,254 placed with 4,378 ties | `top_place` |
| Setup and hold in all four modes | closed | not run | |
| Static IR drop | 2% at 1.25x peak power | not run | |
| Hold buffers | under 10% partition, 8% top | not run | |

The figures come from the runs in `runs/index.rst`, on the RTL and scripts of
commit `f01b189`. Each run record names its stage and quotes its reports.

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
    make part-place         # partition: synthesis, scan replacement, floorplan, grid, placement
    make part-timing        # placed timing report of the partition
    make top-place          # top: synthesis, floorplan, grid, placement on the partition's views
    bash tests/run_units.sh # model tests and unit benches

`make ci` runs `signoff lock`, the unit benches, `signoff run --only
lock,design,bench,mutants` on the block, the partition flow through placement,
`signoff run --early` on the placed partition and on the synthesized top, and
the floorplan check, and ends with a line `ci: N passed, N failed`. On a clean
checkout it takes about 14 minutes, half of it in the mutant check.

Build results go to `build/`, which may be a link to a cache folder. Stages
rerun when the content of their inputs changes.

## Open items

The items below are known misses or work not yet done. The sign-off misses are
listed in `signoff/pending`, the testbench's in `tb/pending`.

- The partition is about twice the planned 17,000 instances. The solver is
  22,500 cells of it.
- Scan stitching, clock trees, routing, GDS and the whole sign-off run have
  not been done.
- The partition's port hold at the SRAM write pins needs hold buffers after
  the clock tree.
- The top's global route overflows in the trunks (review findings B1, B2 and
  P6 open).
- Scan inputs (SCD, SCE) of the partition's flops stay unconstrained until the
  chains are stitched; the constraint check of `make part-check` excludes them
  by name and fails on any other unconstrained endpoint.
- Ten mutants survive (listed in `tb/README.rst`); both mutant bars are met.
