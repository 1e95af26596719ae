# Fujieda-RFE

Fujieda-RFE is the capture front end of a 4D imaging radar processor: eight
receive channels of a chirp-sequence radar with Doppler-division MIMO, in
ASAP7 at 1.0 GHz. One hardened partition, `rfe_channel`, windows each chirp,
runs the range and Doppler FFTs and holds the corner-turn buffer in sixteen
SRAMs. It is placed eight times under `rfe_top`, which deskews the sample
lanes, drives the partitions in lockstep, decides the Doppler-division
rotation from the summed spectra and emits six transmitters by 16 Doppler bins
per range bin as 256-bit words. The block has 144 SRAM macros.

![rfe_top routed](runs/rfe_top_routed.png)

The picture shows `rfe_top` of top run 12 after detailed routing, drawn
from its GDS by `make routed_pictures` with M2 to M7: the eight partitions
in two rows of four, merged from the GDS of partition run R2, and the spine
of top logic between them. The SRAMs have no layout in the kit and show dark.
The placed levels and the routed partition are drawn in
`runs/rfe_channel_placed.png`, `runs/rfe_top_placed.png` and
`runs/rfe_channel_routed.png`.

**Status: not signed off.** The RTL is frozen (see below), and the
testbench, reference model and constraints are complete. Both levels have
been taken through every stage to a routed database and a GDS, and judged by
`signoff run`; neither passes.

- Partition: run R2 (runs/partition_route.rst, section 9) rebuilt R1's
  flow from an empty build folder: 8 router violations where stacked banks
  abut, setup -46.4 ps at SS. Its sign-off run ends SIGNOFF OPEN: it fails
  on slack, electrical, clocks, IR and routing, each with a row in
  signoff/pending, and passes everything else, the record of R1 included
  (runs/signoff_runs.rst, section 4).
- Top: run 12 (the wider spine, flow of be43219) is routed in two bounded
  passes with 5,356 violations left, and has its final database and GDS
  (runs/top_route.rst, section 11). Its sign-off, split into runs side by
  side that together hold every check but drc, passes 21 checks; routing
  (5,121 rule markers, 686 shorted net pairs), lvs (272 shorts), ir (a
  `tool:` row: the check takes each partition's current out at one row
  through its centre; the own check `make top_ir_spread` reads 0.59%),
  slack (setup -80.0 ps in func, -851.6 ps at eight scan outputs in
  shift), clocks and electrical each stand in signoff/pending, and levels
  is open while the partition is (runs/signoff_runs.rst, section 6). The
  drc check was not run at the top: at about 20 minutes a window for
  1,082 windows, it needs about 14 hours on eight cores, longer than a
  session (section 3); it stands as a `tool:` row.
- Partition run R3, with fixes for R2's five failing items on the branch
  `channel-r2`, routed clean and, in the checks run on it so far, passes
  routing, electrical, clocks and IR and misses setup by 12.3 ps at one
  input port (runs/partition_route.rst, section 10); it is not merged.
- Flat timing over both levels (top run 12 with partition R2): clock
  insertion 644.4 ps at SS and whole-domain skew 147.6 ps at SS and
  126.4 ps at FF fail; hold across the partition boundaries passes
  (runs/own_checks_pd.rst, section 9).

Each figure names the run or record that made it, and the records name
their commits.

## Targets and measured results

The table gives each target of the requirements with its present figure and
the run that measured it. Partition run R2 and top run 12 are this flow's
latest runs; "sign-off R2" is the full `signoff run` of the partition, and
"sign-off of top run 12" the top's checks, all but drc, in runs side by
side on 8d33807 to 52a684f (runs/signoff_runs.rst, sections 4 and 6).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, last chirp to last word | 17,000 cycles | 16,826 cycles | sign-off R2 (bench, test=workload); sign-off of top run 12 (goal bench_readout_cycles) |
| Testbench, both levels | all runs pass | 9 of 9 runs pass at both levels; gatesim 18 of 18 at the top | sign-off R2; sign-off of top run 12 |
| Coverage, both levels | 90% of lines and branches | top 99.81% and 99.80%, partition 100% and 100% | sign-off of top run 12; sign-off R2 |
| Mutants caught | 85% of all, 70% of control | top 29 of 30 and 20 of 20; partition 30 of 30 and 18 of 20 | sign-off of top run 12; sign-off R2; runs/mutants.rst |
| Setup at SS, 5% OCV, partition | 0 ps | -46.4 ps in func (16 endpoints, corner-turn read), -57.1 ps in shift (output to one scan port) | sign-off R2 |
| Setup at SS, 5% OCV, top | 0 ps | func -80.0 ps, 36 endpoints, TNS -813.6 ps (window table read); shift: output setup -851.6 ps at the eight partitions' chain 13, which ends on a falling-edge flop; flat timing -80.0 ps | sign-off of top run 12 (runs/signoff_runs.rst, section 6); `make flat_timing` |
| Hold at SS and FF | 0 ps | partition -3.6 ps at SS (one scan input); top -14.3 ps at SS (3 endpoints) and -10.4 ps at FF (33), all into scan inputs of flops; across the partition boundaries +94.5 ps at SS and +31.7 ps at FF, flat | sign-off R2; sign-off of top run 12; `make flat_timing` |
| SRAM hold at FF without hold buffers (DR-5) | every SRAM input | 2,398 pins, worst +454.5 ps, no hold cell in any driver walk | `make sram_hold` on the netlist and FF parasitics of sign-off R1 |
| Insertion delay, both levels | 595 ps | 644.4 ps at SS (fail), 467.2 ps at FF, flat over both levels with extracted parasitics; latest sinks the corner-turn bank registers of u_channel1 | `make flat_timing` on top run 12 and partition R2 (runs/own_checks_pd.rst, section 9) |
| Skew, whole domain | 100 ps | 147.6 ps at SS, 126.4 ps at FF (fail); partition alone 105.7 ps at SS between earliest and latest sink, 61.1 ps by sign-off's figure | `make flat_timing`, as above |
| Partition clock pin to sink latency | plan 280 ps, spread 50 ps | SS 241.2 to 346.9 ps, FF 141.8 to 222.3 ps, routed and extracted | `clock_latency.txt` of R2, doc/specification.rst section 9 |
| Hold buffers | under 10% of cell area | partition 2.05%, top 4.95%, both routed | `make hold_buffer_share` on R2 and top run 12 |
| SLVT share | at most 28% of cells | 9.7% of the design (partition 8.5%, top 18.7%) | `make slvt_share` on R2 and top run 12 |
| Static IR drop | 2% per rail (0.5% partition, 1.5% top) | partition 0.81% VDD, 0.64% VSS (over its share); top 6.90% VDD, 7.45% VSS by the ir check, which takes each partition's current out at one row through its centre (a `tool:` row); with the current spread along the partitions' straps, 0.59% VDD and 0.59% VSS | sign-off R2; sign-off of top run 12 (runs/signoff_runs.rst, section 6); `make top_ir_spread` (runs/own_checks_pd.rst, section 10) |
| Partition cells | estimate 29,000 | 42,553 at synthesis, 46,691 placed | sign-off R2 |
| Top cells | estimate 17,000 | 37,515 at synthesis (sign-off's count), 50,101 logic cells routed (taps and fill aside) | sign-off of top run 12 |
| Partition starting utilization | 54% | 54.0% (248.94 x 216 um); 56.5% routed | flow/scripts/check_floorplan.tcl; sign-off R2 |
| Top outline and channels | about 2:1, channels at most 12 um | 1,051.9 x 506.0 um (2.08:1), channels 9.6 to 10.0 um | top floorplan log, run 12 |
| Routing layers | top M1 to M7, partition M1 to M5 | partition wire on M2 to M5 only; top signals on M2 to M7 | sign-off R2 wire lengths; flow/scripts/top_route.tcl |
| Routing and DRC | no violation | partition: 8 router violations, the deck clean on 115 of 572 windows; top: 5,121 rule markers and 686 shorted net pairs, 0 opens, after two bounded route passes; 272 shorts in the top's LVS trace; the deck not run at the top | sign-off R2; sign-off of top run 12; runs/signoff_runs.rst, section 3 |
| Scan chains | at most 400 flops | top 11,542 flops on 32 chains, at most 374; partition 7,964 on 22 chains, at most 391 | runs/top_placement.rst, runs/partition_route.rst |
| Scan shift, every chain | all pass | 22 partition chains on the routed R1; 208 chains on the routed top of runs 10 and 12 | runs/own_checks.rst |
| Four-state reset | no control output unknown | passes at both levels | `make xprop`, CI on 8f9ccee |
| Clock-domain crossings | every crossing listed | partition passes routed; top passes routed (13 of 13 items, 2,513 crossings) | sign-off R2; sign-off of top run 12 |
| Sign-off | SIGNOFF PASS at both levels | partition OPEN (R2: every failure on the pending list); top: every check but drc judged in split runs, failing routing, lvs, ir, slack, clocks and electrical, each with a pending row; drc not run | runs/signoff_runs.rst, sections 4 and 6 |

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
only SIGNOFF PASS is signed off. Where the command cannot serve the
design, the item stays open in signoff/pending with a reason that starts
with `tool:`: at the top, the ir check's model of the partitions' current
(the own check `make top_ir_spread` stands in) and the drc check, which
runs longer than a session (no own check stands in). It also uses OpenROAD-flow-scripts in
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
`make top_route TOP_DROUTE_END_ITER=1` ends the top's detailed route after
its second pass (passes count from 0), as in runs 10 and 12; the
partition's route ends after pass 15 unless `CHANNEL_DROUTE_END_ITER` says
otherwise. On a machine of 15 cores, partition run R2 and top run 12 took
about four hours from an empty `build/` to both GDS files, with the
partition's route on ten threads beside the top's placement, and the top's
route on twelve. `make routed_pictures` draws the routed layouts from their
GDS. The top's sign-off checks, all but drc, took about 2 h 40 min of wall
time as `--only` runs side by side on that machine (routing alone 2 h on
one core, lvs 31 min with 19 GB); run together, the lvs and routing
checks ran out of its 47 GB (runs/signoff_runs.rst, section 6).

## Test

The test command is `make -j4 ci`, which `.ci/run` calls. In a clean clone
with an empty HOME it passed in 17 min 46 s on 1be1785, in 19 min 54 s on
32a1546, in 18 min 28 s on c8c9a8c, in 20 min 52 s on 7bc7cca, in
26 min 43 s on bc26ea2, in 27 min 48 s on b368fdd (these two beside a
twelve-thread route on the same machine), in 30 min 54 s on 8f9ccee
(beside the top's sign-off run), in 24 min 27 s on 0d15aab and in
27 min 14 s on 52a684f (beside sign-off runs and a partition route) and
in 24 min 34 s on 21687bd and in 20 min 55 s on 23e7001.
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

- Top drc: the check was not run at the top. It samples 1,082 windows at
  about 20 minutes each, about 14 hours on eight cores, longer than a
  session (runs/signoff_runs.rst, section 3). It stands as a `tool:` row
  in signoff/pending, with no own check in its place; the partition's GDS,
  merged into the top's unchanged, passed drc at its own level. Every
  other check of the top's configuration has a verdict from the split
  runs of section 6.
- Top routing: the detailed route is bounded to two passes
  (`TOP_DROUTE_END_ITER=1`) so that it fits a session, and leaves 5,121
  rule markers and 686 shorted net pairs in the spine (sign-off of top run
  12), 272 shorts in the LVS trace. The partition's route cleared a first
  pass of 13,505 in its later passes; the top needs its later passes too,
  about an hour each at first.
- Top IR: the ir check reads 6.90% VDD and 7.45% VSS, the worst nodes the
  partitions themselves: it takes each partition's 151 mA out of the grid
  along the one row through the partition's centre, through the
  partition's thin M5 pin straps (runs/signoff_runs.rst, section 6). It
  stands as a `tool:` row in signoff/pending. The own check `make
  top_ir_spread` reproduces that figure with the straps uncut (47.8 mV)
  and reads 0.59% on VDD and on VSS with the current spread along them
  (runs/own_checks_pd.rst, section 10).
- Top timing (sign-off of run 12): the window table's read misses setup by
  80.0 ps at SS (launched 73 ps after its capture clock); hold misses by
  up to 14.3 ps at SS and 10.4 ps at FF on scan inputs of flops in the
  functional mode; 290 pins miss the 320 ps slew at SS, about half on the
  scan port nets' long-wire buffers; 41 clock pins miss the 60 ps clock
  slew at TT. In the shift mode each partition's chain 13, all
  falling-edge bank registers, launches its scan output half a cycle
  early and misses output setup by 851.6 ps at SS against the 4.5 ns
  budget; the partition's stitch needs a rising-edge stage after such a
  chain's last flop.
- Clock: flat timing gives insertion 644.4 ps at SS against 595 ps and
  whole-domain skew 147.6 ps at SS and 126.4 ps at FF against 100 ps.
  Most of the skew is the partition's own spread (241.2 to 346.9 ps at SS): its bank channels'
  trees arrive late, against the plan's 50 ps. The top's tree balances
  against an assumed partition latency of 250 ps at SS and 150 ps at FF.
- Partition timing (sign-off R2): the corner-turn read misses setup by
  46.4 ps at SS (16 endpoints); in shift mode one scan input by 36.7 ps and
  one scan output by 57.1 ps; hold by 3.6 ps at SS on one scan input; 437
  data pins exceed the 320 ps slew at SS and 75 clock pins the 60 ps clock
  slew at TT. A scripted repair on the routed database was tried in an
  earlier run and stopped (runs/partition_route.rst, section 8).
- Partition IR drop is 0.81% VDD and 0.64% VSS against its 0.5% share,
  worst at clock buffers in the bank channels.
- Partition routing: 8 M4 spacing violations where two banks of a column
  abut; the floorplan needs a gap of a few M4 tracks there.
- Partition run R3 takes fixes for the five items above (bank gap, centred
  M5 straps, a tree without sink clusters, chains from the channel mouth,
  repair margins). They are kept on the branch `channel-r2`, not merged:
  R3 routed clean (0 violations, pass 6) with final setup -14.3 ps; its
  timing, routing, power and ir checks, run alone, pass routing,
  electrical, clocks and IR (0.34% VDD, 0.31% VSS) and miss setup by
  12.3 ps at one input port (runs/partition_route.rst, section 10). A full sign-off run of R3,
  the merge and a top built against its views are still to come.
- The top's build stages follow file dates, not content, unlike the
  partition's.
- The nine testbench runs take about 53 s in the sign-off runs, above the
  sign-off tool's aim of 40 s.
