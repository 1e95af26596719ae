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

The pictures show `rfe_channel` after placement (run P5 of
runs/partition_route.rst), with sixteen corner-turn banks in two rows of
eight paired face to face around 14 um channels, each channel a placement
region of its bank group, the FFT engine band along the south edge where
the pins are and the two register files at its corners, and `rfe_top` (run 8 of
runs/top_placement.rst), with the eight partitions around the spine of top
logic.

**Status: not signed off.** The RTL, testbench, reference model and
constraints are complete. Both levels are placed and have their clock
trees, and the partition's global route has no overflow. Neither level has
been routed in detail yet, so no GDS, hand-off views, full sign-off run or
flat timing exists, and RTL freeze has not been declared. Each figure names
the run or record that made it, and the records name their commits.

## Targets and measured results

The table gives each target of the requirements with its present figure and
the run that measured it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, last chirp to last word | 17,000 cycles | 16,826 cycles | `signoff --only bench`, test=workload |
| Testbench, both levels | all runs pass | 9 of 9 runs pass at both levels | `signoff --only bench`, CI on 7bc7cca |
| Coverage, both levels | 90% of lines and branches | top 99.81% and 99.80%, partition 100% and 100% | runs/coverage.rst |
| Mutants caught | 26 of 30, 14 of 20 | top 29 of 30 and 20 of 20; partition 30 of 30 and 18 of 20 | runs/coverage.rst |
| Setup at SS, 5% OCV, partition | 0 ps | -1.9 ps after the clock tree and global route, estimated parasitics | runs/partition_route.rst |
| Setup at SS, 5% OCV, top | 0 ps | 0.0 ps after placement (run 9); -50.2 ps after the clock tree (`out_ready` to the east port's clock gate) | runs/top_placement.rst, runs/top_route.rst |
| Hold at SS and FF | 0 ps | partition +9.96 ps, top 0.0 ps, after the clock tree, estimated parasitics | runs/partition_route.rst, runs/top_route.rst |
| Insertion delay, both levels | 595 ps | not measured flat; top tree estimate 562.3 ps at SS with derates, on an assumed partition latency of 250 ps | runs/top_route.rst |
| Skew, whole domain | 100 ps | not measured flat; top estimate 112.3 ps with derates, 45.5 ps without; partition alone 109.6 ps at SS | runs/top_route.rst, runs/partition_route.rst |
| Partition clock pin to sink latency | plan 280 ps, spread 50 ps | SS 247.2 to 356.8 ps, FF 143.4 to 224.5 ps, placement parasitics | runs/partition_route.rst |
| Hold buffers | under 10% of cell area | partition 1.66%, top 1.66%, after the clock tree | `make hold_buffer_share` |
| SLVT share | at most 28% of cells | 9.6% of the design (partition 8.3%, top 20.6%) | `make slvt_share` |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | top placement estimate 1.07% VDD, 0.98% VSS, partitions' current left out; partition not measured | runs/top_placement.rst, run 9 |
| Partition cells | estimate 29,000 | 42,571 at synthesis | runs/first_synthesis.rst |
| Top cells | estimate 17,000 | 37,500 at synthesis, 41,250 placed (taps aside) | runs/top_placement.rst, run 6 |
| Partition starting utilization | 54% | 54.0% (248.94 x 216 um) | flow/scripts/check_floorplan.tcl |
| Top outline and channels | about 2:1, channels at most 12 um | 1,051.9 x 500.6 um (2.1:1), channels 9.6 to 10.0 um | top floorplan log |
| Routing layers | top M1 to M7, partition M1 to M5 | as set in the stages | flow/scripts/check_floorplan.tcl |
| Scan chains | at most 400 flops | top 11,542 flops on 32 chains, at most 374; partition 7,964 on 22 chains, at most 391 | runs/top_placement.rst, runs/partition_route.rst |
| Scan shift, every chain | all pass | 22 partition chains and 208 top chains pass on placed databases | runs/own_checks.rst |
| Four-state reset | no control output unknown | passes at both levels | `make xprop`, runs/own_checks.rst |
| Clock-domain crossings | every crossing listed | passes at both levels on placed databases | `signoff --only crossings` |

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

    make channel              # partition: synthesis to GDS, views and clock latency
    make top_final            # top: synthesis to GDS
    make -k signoff           # both levels, the sign-off command and the own checks
    make model                # reference model self-checks
    make -j4 ci               # the test command

Each stage saves its database under `build/` and is rebuilt when the content
of its sources changes (the partition's stages) or when its inputs are newer
(the top's). `build/` is not committed. Routing is two stages at each level,
global (`7_groute.odb`, `6_groute.odb`) and detailed (`7_route.odb`,
`6_route.odb`). The top is placed, clocked and routed against the partition's
early views (`build/rfe_channel/early_views`, from its placed database);
its final stage, its GDS and sign-off read the routed partition's views.
`make top_route TOP_DROUTE_END_ITER=1` stops the top's detailed route after
its first pass, as in run 10. `make routed_pictures` draws the routed
layouts from their GDS.

## Test

The test command is `make -j4 ci`, which `.ci/run` calls. In a clean clone
with an empty HOME it passed in 17 min 46 s on 1be1785, in 19 min 54 s on
32a1546, in 18 min 28 s on c8c9a8c, in 20 min 52 s on 7bc7cca and in
26 min 43 s on bc26ea2 (beside a twelve-thread route on the same machine).
It runs `signoff run --only lock,design,bench,mutants,coverage` at both
levels, the four-state reset simulation (`make xprop`), the partition flow
through global placement with `signoff run --early` on the placed database
and the floorplan rules of `flow/scripts/check_floorplan.tcl`, and `signoff
run --early` on the top's synthesized netlist, timed against views of the
placed partition.

## RTL freeze

The RTL (`rtl/`) and the SRAM models (`macros/`) are frozen at 9e8a57e, the
east port's nine output clock gates, which the top's clock tree run called
for (runs/top_route.rst, section 7). A later RTL change needs a reason from
a report, a review or a failing test, named in its commit.

## Open items

- Detailed routing of the partition has not converged: the first pass left
  15,464 violations (mostly M2 end-of-line and shorts) and the second pass
  11,694 at its half, after about an hour (runs/partition_route.rst).
- The partition's clock spread is 109.6 ps at SS against the plan's 50 ps,
  and its latency reaches 356.8 ps against 280 ps.
- The top has no global route without overflow: the route of run 9, with
  each lane FIFO fenced whole, was stopped after 63 minutes in its extra
  iterations (runs/top_route.rst), and the top has no detailed route.
- The east interface misses setup by 50.2 ps after the top's clock tree:
  `out_ready` reaches the enable of the clock gate of the 274-bit output
  register, whose clock pin sits ahead of its registers by the depth of the
  gated tree.
- The top's timing uses the partition's placed views with an ideal clock,
  shifted by an assumed latency (250 ps at SS, 150 ps at FF), until the
  routed partition gives its own.
- No full sign-off run exists at either level, so signoff/pending lists only
  the project's own checks that cannot pass yet.
- The nine testbench runs take about 38 s on a quiet machine and 42 s at a
  load of ten, against the sign-off tool's aim of 40 s.
