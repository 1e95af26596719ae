# Fujieda-RFE

Fujieda-RFE is the capture front end of a 4D imaging radar processor: eight
receive channels of a chirp-sequence radar with Doppler-division MIMO, in
ASAP7 at 1.0 GHz. One hardened partition, `rfe_channel`, windows each chirp,
runs the range and Doppler FFTs and holds the corner-turn buffer in sixteen
SRAMs. It is placed eight times under `rfe_top`, which deskews the sample
lanes, drives the partitions in lockstep, decides the Doppler-division
rotation from the summed spectra and emits six transmitters by 16 Doppler bins
per range bin as 256-bit words. The block has 144 SRAM macros.

![rfe_channel placed](runs/rfe_channel_placed.png)

![rfe_top placed](runs/rfe_top_placed.png)

The pictures show `rfe_channel` after placement (run 3 of
runs/partition_placement.rst), with sixteen corner-turn banks in two rows of
eight paired face to face around 14 um channels and the FFT engine band along
the south edge where the pins are, and `rfe_top` (run 8 of
runs/top_placement.rst), with the eight partitions around the spine of top
logic.

**Status: not signed off.** The RTL, testbench, reference model and
constraints are complete, and both levels are placed. Clock trees, routing,
GDS and the full sign-off run are the next work; nothing below the placement
stage has been built. Each figure names the run or record that made it, and
the records name their commits.

## Targets and measured results

The table gives each target of the requirements with its present figure and
the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, last chirp to last word | 17,000 cycles | 16,826 cycles | `signoff --only bench`, test=workload |
| Testbench, both levels | all runs pass | 9 of 9 runs pass at both levels | `signoff --only bench` |
| Coverage, both levels | 90% of lines and branches | top 99.81% and 99.80%, partition 100% and 100% | runs/coverage.rst |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20; partition 30 of 30 and 18 of 20 | runs/coverage.rst |
| Setup at SS, 5% OCV, partition | 0 ps | 0.0 ps after placement, ideal clocks | runs/partition_placement.rst |
| Setup at SS, 5% OCV, top | 0 ps | 0.0 ps (worst +2.4 ps) after placement with timing repair, ideal clocks | runs/top_placement.rst, run 8 |
| Hold at SS and FF | 0 ps | not measured (no clock tree) | |
| Insertion delay | 595 ps | not measured | |
| Skew, whole domain | 100 ps | not measured | |
| Hold buffers | under 10% of cell area | not measured | |
| SLVT share | at most 28% of cells | not measured | |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | not measured | |
| Partition cells | estimate 29,000 | 42,571 at synthesis | runs/first_synthesis.rst |
| Top cells | estimate 17,000 | 37,500 at synthesis, 41,250 placed (taps aside) | runs/top_placement.rst, run 6 |
| Partition starting utilization | 54% | 54.0% | flow/scripts/check_floorplan.tcl |
| Scan chains | at most 400 flops | top: 11,542 flops on 32 chains, at most 374 each; partition: 7,964 flops on 22 chains, lengths not yet reported | runs/top_placement.rst, run 6; partition place stage |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `macros/` | behavioural models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench and the FFT unit testbench |
| `model/` | the bit-accurate reference model, its checks and the case generator |
| `tests/cases/` | test cases written by `model/cases.py` |
| `constraints/` | SDC of both levels in the `func` and `shift` modes |
| `flow/` | synthesis settings and the project's Tcl stages |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface, number formats, design review |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with `read_slang`, Verilator, Python 3 with
NumPy, and the ASAP7 platform of the flow.

## Building

    make channel_place        # partition: synthesis, floorplan, grid, scan, placement
    make channel_views        # partition abstract and one-corner timing views
    make top_place            # top: synthesis, floorplan, grid, placement
    make model                # reference model self-checks
    make -j4 ci               # the test command

Each stage saves its database under `build/` and is rebuilt when the content
of its sources changes. `build/` is not committed.

## Test

The test command is `make -j4 ci`, which `.ci/run` calls. In a clean clone
with an empty HOME it passed in 17 min 46 s on 1be1785, in 19 min 54 s on
32a1546, in 18 min 28 s on c8c9a8c and in 20 min 52 s on 7bc7cca. It runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the
four-state reset simulation (`make xprop`), the partition flow through
global placement with `signoff run --early` on the placed database and the
floorplan rules of `flow/scripts/check_floorplan.tcl`, and `signoff run
--early` on the top's synthesized netlist, timed against views of the placed
partition.

## Open items

- Global routing of the partition overflows over the bank columns (27,298
  overflows at 21% average usage), which must be solved before detailed
  routing.
- The top's placed database (run 8) has 167 slew misses on the nets from
  the north pins, estimated with the platform's average wire resistance;
  they are judged again after global routing.
- The nine testbench runs take about 38 s on a quiet machine and 42 s at a
  load of ten, against the sign-off tool's aim of 40 s.
- Clock trees, routing, GDS, the hand-off views, the full sign-off runs, the
  flat timing and the project's own scripts for insertion delay, skew,
  hold-buffer area, SLVT share, scan shift and four-state reset simulation
  are not built yet.
