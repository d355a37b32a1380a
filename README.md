# Dockage-WTO

Dockage-WTO is a 120-voice wavetable oscillator and decimator for an EV
sound SoC, built as one flat block (`dockage_wto`) on IHP SG13G2 for a
15-year Grade 1 mission profile. One oscillator lane at 100 MHz computes a
voice per cycle (phase accumulator with hard sync, two-segment phase
distortion, interpolation in two adjacent frames of a wavetable, crossfade,
gain) into ten mix buses at 768 kHz. Four halfband stages per bus decimate
to 48 kHz, and the samples leave on a valid/ready stream on the audio clock.
Software configures the block over AHB-Lite. Eight SRAMs hold the tables,
two pages of voice parameters, the phases and the decimator's delay lines.

![routed layout](runs/route.png)

The picture is the routed design of run release-9, release 2.0's layout,
drawn by `flow/layout_image.tcl` (`make route-image`; table SRAMs along the
north edge, parameter, phase and delay-line SRAMs along the south edge, the
logic in the channel between them).

## Release 2.0

Release 2.0 is the next mask set on all layers, revision 0x03 of the block
(`ID` 0x5754_4F03). It carries release 1.2's function (`CTRL.DED_STOP`) in
the source, builds the clock tree from weaker cells and adds spare groups
with a flip-flop of every clock domain at the west and east ends. Its
`STATUS` bits cover every cycle of a frame's work: `FRAME_ACTIVE` includes
the mix buses' accumulate of a frame's last voice and `DECIMATOR_ACTIVE`
the cycle of the dump that wakes the decimator (commit 20cd848).
**Release 2.0 is declared at commit 54e194f** with its power goal
open. Its figures come from run release-9: `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean clone of commit 7122b80 beside the
locked limits, with an empty home directory, which stopped in the route
stage on a trunk notch that the fill did not take; the clone was moved on
to commit e76407e (the fill takes it) and the same command went on from
the route stage, the earlier stages' stamps unchanged (215 minutes from
the restart, beside CI runs). The
commits after e76407e add records, documents and the base digest, and
change no input of the layout. The record is `runs/release_9.rst`, the
figures `runs/signoff.csv`. The layout first declared as release 2.0, at
commit 258414c (run release-8), reads `STATUS` idle for two core cycles at
each frame's end and is replaced by this one.

The sign-off command gave **SIGNOFF OPEN**: 29 checks passed, and the
goals are open on power alone, at 51.03 mW against at most 49.5 mW
(`tb/pending`). `signoff run --release` on the same build
(own output folder, 2,312 s) gave SIGNOFF FAIL: 30 passed, failed: goals,
since a release may leave nothing open and the power goal is open. Every own check of `make signoff` passed
(`runs/release_9.rst`).

| item | where | state |
| --- | --- | --- |
| source | `rtl/`, `model/`, `tb/`, `tests/cases`; `runs/source_2_0.diff` | release 1.2's patched RTL with `ID` 0x5754_4F03 and the `STATUS` mend; bench and cases locked for the layout step (lock 3 of 3, with the derivative C limits file held as locked) |
| `STATUS` mend | `rtl/wto_mixbus.v`, `rtl/wto_decimator.v`, `rtl/dockage_wto.v`; bench run `+test=idle_config +seed=6 +then=status_idle` | before the mend the chained run failed 8 of 64 frame ends (a read of bits 1:0 as 0, then 0x02); after it, 64 frame ends with 0 idle readings before the decimator's work, bench 17 of 17 (`runs/release_9.rst`) |
| clock tree from weaker cells | `flow/cts.tcl`, `runs/clock_tree_2_0.rst` | the tree builder's root buffer was the cause of its 898 `buf_8` leaves; root, branches, leaves and delay buffers are `buf_4`, the balancing cells `buf_2`, and tree drivers are strengthened where their slew needs it (11 in run release-9); three trials ranked at global route |
| power by class and item | `make power-compare`, `runs/release_8.rst` | 51.32 mW against base-2's 53.64 mW: clock buffers 6.63 mW (9.08), hold cells 0.63 mW (0.47), every other class within 0.05 mW |
| restated budget | `make power-restated`, `runs/power_budget_2_0.rst` | 3.26 mW at most with the new cells and the limits, 4.14 mW needed; no register enable and no clone shows a gain worth its cost |
| spares at both ends | `flow/place.tcl`, `make check-floorplan`, `make check-floorplan-spare-test` | end groups, each with a flop of `hclk` or `aud_clk` and one of `core_clk`, clocked, chained and reset in their domains, placed until every register of `u_ahb`, the configuration read return and `u_outbuf` is within 150 um of a flop of its domain: four groups (two west, two east) in run release-9, farthest register at 140.4 um (`scripts/check_floorplan.tcl` on release-9's placement and final databases; `make check-floorplan` in CI on a clean clone of e76407e, whose placement inputs are release-9's); five groups in run release-8 |
| SRAM power by access | `make sram-power` | 35.40 mW for the eight macros where the sign-off check gives 24.26 mW (`tb/pending`, row `own:power:sram_access`) |
| base of the next metal change | `signoff/base_2_0.digest`, `flow/eco.mk` | digest of release-9's GDS per layer with the tool versions and thread count; `make eco-base-check` passes on that GDS (34 layers equal); `eco-base-check-test` and `mask-report-test` passed on release-8's GDS and were not run on release-9's |
| hand-off views | `make views`, `make check-views`, `make integration-tables` | written from release-9's final layout in its sign-off and read back: 5,798 arcs within 5 ps of flat timing; the integration notes' tables and figures are release-9's |

| target | specification | release 2.0 (release-9) | first 2.0 layout (release-8) | source |
| --- | --- | --- | --- | --- |
| function | `ID` 0x5754_4F03, `CTRL.DED_STOP`, `STATUS` over every cycle of a frame's work | bench 17 of 17 (with `status_idle`), gate-level 24 of 24; unit bench 106 checks, 3 faults caught | bench 17 of 17 without `status_idle`, 24 of 24 | sign-off bench, gatesim, faults; `make unit`, `make unit-faults` |
| setup, slow aged corner | 10 ns core, 20 ns hclk, 81.38 ns aud_clk; derate 1.113 / 0.95 | func +0.681 ns, shift +2.118 ns | func +0.620 ns, shift +2.432 ns | sign-off slack |
| hold, slow and fast | met in both modes | slow +0.181 ns, fast +0.050 ns | slow +0.192 ns, fast +0.043 ns | sign-off slack |
| core clock skew | at most 0.6 ns over every sink, SRAM clock pins included | 0.457 ns slow, 0.166 ns fast (4,523 sinks) | 0.486 ns, 0.189 ns | `make check-clocks` |
| clock slew | at most 0.4 ns at every tree pin | 0.218 ns slow, 0.120 ns fast | 0.221 ns, 0.113 ns | `make check-clocks`, sign-off clocks |
| data slew, fanout | 0.8 ns (the macros' own limits where lower), 8 | 0 pins over (least slack 0.047 ns) | 0 pins over | sign-off electrical |
| clock trunks | Metal4 and Metal5, double width and spacing | 959 trunks, 0 segments below Metal4, nearest other net 0.439 um | 993 trunks, 0.422 um | `make check-clock-layers`, `make check-clock-spacing` |
| power | at most 49.5 mW over the workload's frames, typical corner (sign-off figure) | **51.03 mW, open** | 51.32 mW | sign-off power, goals |
| SRAM power by access | (given beside the sign-off figure) | 35.40 mW for the eight macros, sign-off 24.26 mW | 35.40 mW, 24.26 mW | `make sram-power` |
| static IR drop | 3% per rail | VDD 0.032%, VSS 0.030% | 0.047%, 0.030% | sign-off ir |
| DRC, LVS, antennas | clean, no waiver | 0 markers (3 of 3), 13 of 13, 1 of 1 | the same | sign-off drc, lvs, antenna |
| outline, utilization | frozen die 4181.94 x 1045.49 um; at most 52.5% | the frozen die; 52.10% | 52.21% | `make check-utilization`, sign-off goals |
| scan, reset | every chain shifts, spares included; no unknown output after reset | 10 chains, 4,832 flops; 0 unknown | 4,834 flops | `make check-scan`, `make check-reset` |
| spares | a flop of its own domain within reach of every register of the end units | 48 groups, 52 flops | 49 groups, 54 flops | `make check-floorplan` |
| equivalence, RTL, structure, crossings | pass | 6 of 6, 7 of 7, 7 of 7, 11 of 11 | 6 of 6, 7 of 7, 7 of 7, 11 of 11 | sign-off |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.9%, 98.9%; 29 of 30, 17 of 20 | 99.9%, 98.9%; 29 of 30, 17 of 20 | sign-off coverage, mutants |
| decap, TopMetal2 | decap kept; no TopMetal2 | 75,427 cells, 2,603.4 pF; none | 74,592 cells, 2,575.3 pF | `make check-decap`, `make check-gds` |
| frame cycles | `bench_frame_cycles` at most 2,048 | 2,048 | 2,048 | sign-off goals |

## Closed and open

Closed in release 2.0: the source of release 1.2's function with its new
tests; `STATUS.FRAME_ACTIVE` and `DECIMATOR_ACTIVE` over every cycle of a
frame's work, with the bench's `status_idle` test; the clock tree built from `buf_4` and `buf_2`, which takes
2.44 mW off the clock buffers; spare groups at both ends with a flop of
every domain, and the spare check that holds them; the base digest of the
next metal change; and every check of the sign-off command but the power
goal, with every own check passing.

Open:

* Power: release 2.0 draws 51.03 mW over the workload frames against the goal
  of at most 49.5 mW (`tb/pending`; run release-9, 51.32 mW in run
  release-8). In run release-8 the clock buffers fell from base-2's 9.08 to
  6.63 mW and the hold cells rose from 0.47 to 0.63 mW; run release-9 was
  not split by class against them. The restated budget
  (`runs/power_budget_2_0.rst`) reaches 3.26 mW at most with every item
  within the limits, 0.88 mW short of the 4.14 mW needed even before the
  rebuilt tree's own balancing cells are counted. What limits it: the
  skew limit against weaker trees (an all-`buf_2` tree, trial tree-22-3,
  left 1.07 ns of skew), the SRAMs' 24.26 mW with every access used, and
  registers that load in most cycles (11.27 mW, 6.20 of it at the clock
  pins). Seven ungated register groups show a net gain of 0.09 mW together
  against release 1.1's average enable cost, and gate cloning 0.009 mW
  within the slew limit, so neither was made.
* The sign-off power check counts the square of each SRAM's access rate
  (`tb/pending`, `own:power:sram_access`, a limit of the command). On
  release 2.0 it gives the eight macros 24.26 mW where their accesses
  draw 35.40 mW, so the block draws about 62.2 mW over the frames. The goal
  stays on the sign-off figure, and the integration notes give both.
* Four mutants survive (`u_lane.busy` without `|valid`, and the resets of
  `u_config.param_lo_en`, `u_config.target_delay` and
  `u_outbuf.u_aud_sync.stage`). None of them is reached by any port-level
  test; the verification plan (*Mutants*) gives the reason for each, from
  the RTL and a probe of the twelve runs, not from a proof.
* The unit bench of `wto_config` counts in the sign-off command only as an
  extra bench of another top, so it adds nothing to the mutants of
  `dockage_wto` and does not count at a release.
* The tree's mean insertion delay at slow grew by 0.37 ns on `core_clk`,
  0.17 ns on `hclk` and 0.10 ns on `aud_clk` against release 1.1 (run
  release-9, integration notes, *Clocks*); the port budgets follow the
  tree.
* The 44 channel spare flops keep `RESET_B` on their group's tie-high, as
  in release 1.1; only the end groups' flops are on their domains'
  synchronized resets.
* The sign-off RTL check rests 221 of 16,654 compare points (among them
  `u_config.table_wdata` bits and the decimator's products) on 20,000
  random cycles, not on a proof (run release-9; release-8: 185 of 4,829
  next states).
* The timing models are exact at the input edges that the sign-off drivers
  give; with every input transition doubled, flat timing gave outputs up to
  52 ps later than the models at slow (run r10, release 1.0's layout; not
  repeated on release 2.0).

## Releases

| release | `ID` | declared at | figures from | verdict | rebuilt by |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 0x5754_4F01 | 72737dd | run release-4 (clean clone of 72594db) | SIGNOFF PASS under the limits of its time; under the present limits its power reads 58.25 mW over the workload's frames (run r10) | `git checkout 72737dd`, then `make signoff` (4 threads by default; run r10 repeated release-4) |
| 1.1 | 0x5754_4F01 | 66d1667 | run release-5 (clean clone of 1f29c09); repeated by run base-1 | SIGNOFF OPEN: every check but the power goal (53.95 mW against at most 49.5 mW) | `git checkout 66d1667`, then `make signoff THREADS=8`; its GDS is the one that release 1.2's digest describes |
| 1.2 | 0x5754_4F02 | b61923f | run release-6 (clean clone of 577c1ad) | SIGNOFF PASS in its own configuration (metal-only change on 1.1's base layers); 1.1's configuration OPEN on power | `git checkout b61923f`, then `make signoff THREADS=8 SIGNOFF_FLAGS=--record`: rebuilds 1.1, checks its GDS against `signoff/base_1_1.digest`, applies the patches of `eco/` to a copy, runs the change and both sign-off configurations (188 minutes for a whole run of that commit on another machine) |
| 2.0 | 0x5754_4F03 | 54e194f | run release-9 (clean clone of 7122b80, moved on to e76407e at the route stage) | SIGNOFF OPEN: every check but the power goal (51.03 mW against at most 49.5 mW) | `make signoff THREADS=8 SIGNOFF_FLAGS=--record` at the head; `make eco-base-check` compares the rebuilt GDS with `signoff/base_2_0.digest` |
| 2.0, first layout (replaced) | 0x5754_4F03 | 258414c | run release-8 (clean clone of 4670a0a) | SIGNOFF OPEN on power (51.32 mW); its `STATUS` reads idle two core cycles early at each frame's end, so it is not to be used | `git checkout 258414c`, then `make signoff THREADS=8 SIGNOFF_FLAGS=--record` |

Each release's own section of the README at its commit gives its figures
and open items, and `runs/release_4.rst`, `runs/release_5.rst`,
`runs/release_6.rst`, `runs/release_8.rst` and `runs/release_9.rst` keep
their records at the head. Run release-7 (commit c327aac) built the same tree with
the older SRAM clock window and is kept as the carried trial
(`runs/release_8.rst`).

## RTL freeze

The RTL is frozen as of commit 32daed0, the last change to `rtl/` and
`design.json`, and the freeze was declared with commit d73a8b6, which fixed
the outline from the routed cell area of route-5. Later RTL changes need a
reason from a report, a review or a failing test.

The RTL was changed after the freeze because of the power report. Over the
sustained workload's frames (the bench's `workload_from_ns` to
`workload_to_ns`) release 1.0 draws 58.25 mW at the typical corner (run
r10, a clean rebuild of its commit), and release 1.1's goal is at most
49.5 mW. Every SRAM access in that window is used, so the cause lies in
flip-flops clocked in cycles in which they load nothing. The changes below
keep every output in every cycle, and the bench and its data cases are
unchanged.

| file | change |
| --- | --- |
| `rtl/wto_lane.v` | Fields that pass unchanged down the pipeline are written once into rings of entries and read back by their distance, each entry on its own clock gate: gain, bus, set, table read, tick and frame end from cycle 2 (13 entries), fraction, index parity, frame parity, odd address and weight from cycle 5 (7 entries). |
| `rtl/wto_lane.v` | Each pipeline stage is clocked only when a voice enters it, the wrap flags in 15 groups of eight voices, and the DED address only on a double error. |
| `rtl/wto_decimator.v` | The multiply steps are clocked by the tag of the read that they serve, and the results, the write data and the read and write pointers by their load conditions. |
| `rtl/wto_config.v` | The error and overrun counters, the request addresses and the command targets are clocked by their load conditions. |

Counted by a probe of the gate enables in the bench's workload run (a
simulation that was not kept in the repository), the flip-flops clocked in
an average core cycle of the window fall from 2,238 to 1,493. The synthesis
log gives 27,801 logic cells, 4,779 flip-flops and 125 clock gates, against
27,441, 4,678 and 63 for the frozen RTL in the same flow. The RTL of release
1.1 is that of commit 7e67c3b; it passed the locked bench, coverage and the
mutants check in run release-5, and over the window the registers drew
11.25 mW against 14.10 mW (`runs/power_1_1.rst`).

Release 2.0's RTL is release 1.2's patched RTL, the change request of
`CTRL.DED_STOP`, with the revision byte of `ID` at 0x03
(`runs/source_2_0.diff`), and the `STATUS` mend of commit 20cd848: the mix
buses' accumulate cycle of a tick's last voice is in `FRAME_ACTIVE`, and the
cycle of `dump_valid` in `DECIMATOR_ACTIVE`, which a failing bench test
(`status_idle`) asked for.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), integration notes, design review, verification plan |
| `rtl/` | Verilog, one module per file; `wto_halfband_rom.v` is generated by `model/halfband_design.py` |
| `model/` | bit-exact reference model and its self-test, halfband design, generator of the bench's data cases |
| `tb/` | self-checking top-level testbench, and the unit bench of `wto_config` in `tb/unit/` |
| `tests/cases/` | data cases generated by `model/make_cases.py`, the planted faults of the unit bench (`faults/`), and the bad inputs of the own checks' fail tests |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `dockage_wto.sdc` for the flow |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage (routing in four sessions), the metal-change stage, and the make fragments |
| `scripts/` | the project's own checks (floorplan and spares, scan shift, reset, clocks, clock layers and spacing, GDS, utilization, decap, SRAM access power), the read-back of the views, the power breakdown and budget, the GDS digest and mask report, the source comparison |
| `signoff/` | sign-off configuration, the locked limits, pending items |
| `runs/` | run table, run records, layout picture, the source comparison with release 1.2 |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, `signoff run signoff/dockage_wto.toml --only
lock,design,bench,coverage,mutants,faults`, the unit bench and its faults
(`make unit`, `make unit-faults`), the fail tests of the SRAM access count,
the power budget, its restatement and the power comparison
(`make sram-power-test`, `make power-budget-test`, `make power-restated-test`,
`make power-compare-test`), the flow through placement (`make place`), a
check of the placed design for unconstrained endpoints, constraints that
match nothing, illegal macros and loose supply pins (`make check-place`),
the four-state reset simulation (`make check-reset`), a scan shift through
every chain of the placed netlist (`make check-scan`), `signoff run --early`
on the placed database, the floorplan, spare-cell and scan check
(`make check-floorplan`) and its fail test on a far register and a wrongly
clocked spare flop (`make check-floorplan-spare-test`). It took 38
minutes (15 passed, 0 failed) on a clean clone of commit d84fb3c
under `env -i` with an empty home directory; the commit after it reflows
one line of the integration notes and changes this paragraph.

`make` builds the data cases, the netlist, the layout through the ECO stage,
fill and GDS (`build/final/`) and the hand-off views (`build/views/`). The
routing stage runs four OpenROAD sessions: global routing and repair, the
clock trunks alone on Metal4 and Metal5 with their antenna rounds, the
notches beside the trunks' pin stacks, and the signal nets around the held
trunks. `make signoff` builds everything, runs the sign-off command, then
the project's own checks (`make checks`), the read-back of the views
(`make check-views`), the tables of the integration notes, the unit bench
with its faults and the SRAM access count (`make sram-power`). From a clean
checkout it took 153 minutes in run release-8 beside other runs, of which
the DRC deck took 55; in run release-9 the route stage and everything after
it took 215 minutes, of which the DRC deck took 90.
OpenROAD runs with `THREADS` threads (8 unless set, the count of release
1.1), and a stage reruns only when the content of its inputs changes.

`make power-breakdown` splits the sign-off command's windowed power by cell
class and unit, `make power-budget` measures the budget items on a final
database and its sign-off folder (about 15 minutes, most of it the build of
the load probe), `make power-restated` restates them by unit, net class and
the limits, and `make power-export power-compare` sets two layouts' power
side by side by class and item. A metal-only change on release 2.0 gives
its edits in `ECO_EDITS` to `make eco-base-check eco-layout mask-report`,
which check the rebuilt base against `signoff/base_2_0.digest`. `make check-views-test`,
`make check-clock-spacing-intruder`, `make eco-base-check-test`,
`make mask-report-test`, `make sram-power-test`, `make power-budget-test`,
`make power-restated-test`, `make power-compare-test`,
`make check-floorplan-spare-test` and `make unit-faults` show the model
comparison, the spacing check, the base digest, the mask report, the SRAM
count, the budget, its restatement, the power comparison, the spare check
and the unit bench failing on bad inputs. `scripts/release_diff.sh COMMIT SCRATCH OUTPUT`
compares the head's source with a release's patched source.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU
make, patch, and the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow
scripts' IHP platform under `$FLOW_HOME` (its RC settings).
