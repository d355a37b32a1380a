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

The picture is the routed design of run release-5, drawn by
`make route-image` (table SRAMs along the north edge, parameter, phase and
delay-line SRAMs along the south edge, the logic in the channel between
them).

## Release 1.2

Release 1.2 is revision 0x02 of the block: `ID` reads 0x5754_4F02, and
`CTRL` bit 1 `DED_STOP` makes a double error in a table word read set
`CTRL.STOP` (*Dockage-WTO interface*, *CTRL*; the latency of the frame
decision is in *Dockage-WTO specification*, *Frames, ticks and slots*). It
is made on the metal layers of release 1.1 alone, so a chip built on the
release 1.1 base layers takes it with new Metal1 to Metal5 and Via1 to Via4
masks. The RTL, bench, data cases and flow scripts of release 1.1 are
unchanged; `make` rebuilds the release 1.1 database, checks its GDS against
the committed per-layer digest (`signoff/base_1_1.digest`), applies the
patches in `eco/` to a copy in `build/eco/src`, synthesizes the patched RTL,
and runs the change as a scripted stage on the rebuilt database
(`flow/eco_change.tcl`, `flow/eco_edits.tcl`, `flow/eco_layers.tcl`). Its
sign-off configuration is `signoff/dockage_wto_eco.toml`: the same locked
limits, a `[frozen]` table against the release 1.1 database, and goals of
no cell added, removed, resized or moved.

![release 1.2 change](runs/eco.png)

The picture is the west third of the layout of run release-6, drawn by
`make eco-image`, with the nets that the change routed highlighted: the four
legs from the AHB slave's west end to spare_01 and back (left), and the
DED_STOP logic in spare groups 08, 09 and 10 beside the configuration
registers (right).

Its figures come from run release-6: `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean clone of commit 577c1ad beside the locked
limits, with an empty home directory, started at 23:57 and done at 02:36
beside other runs (record `runs/release_6.rst`, figures `runs/signoff.csv`).
The rebuilt base equalled the committed digest on all 34 layers. The
release 1.2 configuration gave **SIGNOFF PASS**: 31 checks passed, among
them frozen (12 of 12: base layers, placement, pins, pin order, outline,
ports, clock tree, and Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2
unchanged), equiv 6 of 6 against the patched synthesis, rtl 7 of 7 against
the patched RTL, gatesim 24 of 24 and bench 17 of 17 with the patched bench,
faults 1 of 1 (the write-wins variant fails the unit bench), electrical,
slack and clocks in both modes at every corner, DRC 3 of 3, LVS 13 of 13,
antenna 1 of 1, and the goals (no cell added, removed, resized or moved;
44 nets rerouted); rebuilt, levels and record were not applicable, the last
because the run wrote the record. Every own check of the change passed.
The release 1.1 configuration on the same build gave **SIGNOFF OPEN**
(28 passed; the power goal open at 53.95 mW, as listed in
`signoff/pending`). `signoff run --release` on the same build gave
**SIGNOFF PASS** for release 1.2 (32 passed, the record 18 of 18 among
them; the kit's extra DRC rules are not run at a release of over 10,000
cells, and the whole run's DRC ran them and passed) and **SIGNOFF FAIL**
for release 1.1 (29 passed, the record among them; failed: the power goal,
since a release may leave nothing open), 25 minutes each.

One step of release-6 did not run as written. `make signoff` of 577c1ad ran
the two releases as two concurrent makes, which weighed the synthesis stamp
at once; one removed the other's temporary file, so the release 1.2
branch's `make eco-views` stopped and its sign-off command did not run
(`make signoff` exited 2). The rest of that branch built the views through
its own targets and passed. The release 1.2 sign-off command was then run
by hand on the same build (`signoff run signoff/dockage_wto_eco.toml -j 8
--record`, 71 minutes beside the release 1.1 command), and that is the
verdict above. Commit 705a44a fixes the race: `make signoff` builds
everything first and runs only the two sign-off commands side by side, and
the stamps name their temporary files by process number. A whole
`make signoff` of 705a44a has not been run. The commits after 577c1ad
change that target and the stamps (705a44a), the packages that CI installs
(b01e652), and records and documents; none changes a stage's output.
**Release 1.2 is signed off in its own configuration**; the release 1.1 power goal stays open on the
release 1.1 configuration, and the change moved power by 0.002 mW.

| change against release 1.1 | where |
| --- | --- |
| `ID` 0x5754_4F02 and `CTRL.DED_STOP` | `eco/rtl.patch`, specification, interface |
| model, bench (`ID` and `CTRL` expectations, `ded_stop` test in the `windows` run), data cases written by the patched model | `eco/model.patch`, `eco/tb.patch`, *Release 1.2* in the verification plan |
| the same-cycle rule of a `CTRL` write and a double error, on `wto_config` alone, with a write-wins fault | `eco/unit/`, `eco/faults/`, `make eco-unit` |
| masks Metal1 to Metal5 and Via1 to Via4; every layer below Metal1, TopVia1 and TopMetal1 unchanged | `make mask-report`, `runs/release_6.rst` |
| 13 spare cells in groups 01, 08, 09 and 10; 40 groups left whole | `make eco-spares`, integration notes |
| the repeaters between hrdata[3:0]'s registers and their output buffers carry the ID correction's inputs; the registers drive their output buffers directly | `flow/eco_edits.tcl`, integration notes |
| the flow's thread count defaults to 8, release 1.1's | `flow/config.mk` |

Releases 1.0 and 1.1 stay buildable: `git checkout 72737dd` or
`git checkout 66d1667`, then `make signoff THREADS=8` (those commits'
flow defaults to 4 threads) rebuild them (run r10 for 1.0; run base-1, a
clean clone of 66d1667 at 8 threads, repeated release-5's 16 recorded
figures exactly, and its GDS is the one that the digest describes). The release 1.1 power goal stays open on the
release 1.1 configuration, and the 1.2 configuration carries no power goal
of its own; its power is given beside 1.1's below.

Every figure below comes from release-6. The release 1.1 column is the
rebuilt base in the same run, whose figures equal release-5's.

| target | specification | release 1.2 | release 1.1 | source |
| --- | --- | --- | --- | --- |
| function | `ID` 0x5754_4F02, `CTRL.DED_STOP` | bench 17 of 17 and gate-level 24 of 24 with the patched bench; unit bench 63 of 63 | 0x5754_4F01, no `DED_STOP` | sign-off bench, gatesim; `make eco-unit` |
| equivalence | final netlist equal to the synthesis of the patched RTL, and to that RTL | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6, rtl 7 of 7 (own RTL) | sign-off equiv, rtl |
| metal-only | only Metal1 to Metal5 and Via1 to Via4 differ; no cell added, removed, resized or moved | 9 layers differ, all of them among those; 0 cells added, removed, resized or moved; 44 nets rerouted | (the base) | `make mask-report`, sign-off frozen and goals |
| setup, slow aged corner | 10 ns core, 20 ns hclk, 81.38 ns aud_clk; derate 1.113 / 0.95 | func +1.026 ns, shift +2.158 ns | func +1.026 ns, shift +2.159 ns | sign-off slack |
| hold, slow and fast | met in both modes | slow +0.187 ns, fast +0.075 ns | slow +0.187 ns, fast +0.075 ns | sign-off slack |
| data slew, fanout | 0.8 ns, 8 | 0 pins over; slowest changed net 0.635 ns at slow | 0 pins over | sign-off electrical, `net_routed.rpt` |
| core clock skew | at most 0.6 ns over every sink | 0.527 ns slow, 0.218 ns fast (4,518 sinks) | the same | `make eco-checks`, `make checks` |
| clock trunks | Metal4 and Metal5, double width and spacing | 831 trunks, 0 segments below Metal4, nearest other net 0.422 um | the same | `make eco-checks` |
| power | (release 1.1 goal at most 49.5 mW) | 53.95 mW | 53.95 mW, goal open | sign-off power |
| static IR drop | 3% per rail | VDD 0.028%, VSS 0.030% | the same | sign-off ir |
| DRC, LVS, antennas | clean, no waiver | 0 markers (3 of 3), 13 of 13, 1 of 1 | the same | sign-off drc, lvs, antenna |
| scan, reset | every chain shifts; no unknown output after reset | 10 chains, 4,823 flops; 0 unknown | the same | `make eco-checks` |
| utilization, decap, TopMetal2 | frozen outline, at most 52.5%; decap kept; no TopMetal2 | 52.29%; 75,191 cells, 2,594.7 pF; none | the same | `make eco-checks` |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.9%, 98.9%; 29 of 30, 17 of 20 | 99.9%, 98.7%; 29 of 30, 17 of 20 | sign-off coverage, mutants |
| hand-off views | GDS, LEF, early and late Liberty per mode and corner, netlist, SPEF, SDC, clock-trunk report | built from the change's layout; 5,798 arcs at 0.000 ns from flat timing | the same | `make eco-views`, `make eco-check-views` |

## Release 1.1

Release 1.1 is the same block as release 1.0 (function, outline, pins and
modes) with less power, spare cells, decoupling, and timing models that
bound the flat timing. Its figures come from run release-5: a whole
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
1f29c09 beside the locked limits, with `THREADS=8` (record in
`runs/release_5.rst`, figures in `runs/signoff.csv`). The sign-off
command gave **SIGNOFF FAIL** with 28 checks passed and one failed: the
goal of at most 49.5 mW of power over the workload's frames, which release-5
missed at 53.95 mW. Every other check of the command and every check of the
project's own passed. `signoff run signoff/dockage_wto.toml --release` on
the same build gave **SIGNOFF FAIL** as well (29 passed, the record check
among them; failed: goals). The clone of release-5 held an empty pending
list, so the missed goal read as a failure. With the pending row committed,
the same run reads **SIGNOFF OPEN**: run base-1, `make signoff
SIGNOFF_FLAGS=--record` from a clean clone of 66d1667 beside the locked
limits with 8 threads and an empty home (135 minutes beside other runs),
gave SIGNOFF OPEN with 28 passed and the goals open, every one of the 16
recorded figures equal to release-5's and every own check passing.
**Release 1.1 is therefore not signed off**:
the power goal stands open in `signoff/pending` with its reason, and every
other target of release 1.0 is kept. The commits after 1f29c09 add records
and documents, the pending row and a fix to the row order of the power
breakdown's comparison table, and change no stage of `make` or
`make signoff`.

| change against release 1.0 | why | where |
| --- | --- | --- |
| power and static IR drop taken over the sustained workload's frames only | the locked limits; release 1.0's 39.65 mW included reset and table loading | `runs/power_1_0.rst` |
| finer clock gating in the lane, the decimator and the configuration unit (125 clock gates, 63 before) | registers clocked in cycles in which they load nothing | *RTL freeze* below |
| clock tree of `buf_8` branches with a repeater every 200 um and `buf_2` leaves, in place of `buf_16` | 60% of the tree's power was in `buf_16` branches and delay buffers | `runs/clock_power.rst` |
| clock nets over the fanout limit of 8 split after the tree is built | four gated roots had 16 loads (trial-1) | `flow/cts.tcl` |
| decap before detailed routing, kept by the ECO stage | decoupling in the rows | `make check-decap` |
| 44 spare-cell groups over the logic channel, each flop a scan flop in its domain's chain | metal-only changes after release | `make check-floorplan`, integration notes |
| early and late timing models per mode and corner, with the derate | the 1.0 models favoured the chip by up to 0.51 ns | `make check-views` |
| own check of the trunks' double spacing | no check measured it in 1.0 | `make check-clock-spacing` |
| utilization check on the frozen die and core with a 52.5% ceiling | power recovery removes cell area at a frozen outline | `make check-utilization` |

Release 1.0 stays buildable: `git checkout 72737dd` and `make signoff`
rebuild it (run r10 did so, with the same figures as release-4). Under the
present locked limits its record check then fails on power alone, because
the window changed its power from 39.65 to 58.25 mW.

Every figure below comes from release-5, unless it names another run.
This is one flat level, so its own timing is the flat timing.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup, slow aged corner | 10 ns core, 20 ns hclk, 81.38 ns aud_clk; derate 1.113 / 0.95 | func +1.026 ns, shift +2.159 ns; typical +4.536 ns, fast +6.239 ns | sign-off slack |
| hold, slow and fast | met in both modes | slow +0.187 ns, fast +0.075 ns (func and shift) | sign-off slack |
| core clock skew | at most 0.6 ns over every sink, SRAM clock pins included | 0.527 ns slow, 0.218 ns fast, both modes (4,518 sinks) | `make check-clocks` |
| clock slew | at most 0.4 ns at every tree pin | 0.223 ns slow, 0.123 ns fast (8,894 pins); 138 ps at typical in sign-off | `make check-clocks`, sign-off clocks |
| fanout | at most 8 on every net, clock nets included | 0 pins over | sign-off electrical |
| clock trunks | every clock net above the leaves on Metal4 and Metal5 at double width and double spacing | all 831 trunk nets: 0 segments below Metal4, every one at double width; nearest other net 0.422 um against 0.42 um required | `make check-clock-layers`, `make check-clock-spacing` |
| data slew | 0.8 ns | 0 pins over | sign-off electrical |
| power | at most 49.5 mW over the workload's frames, typical corner (15% below release 1.0) | **53.95 mW, missed** (release 1.0: 58.25 mW in run r10; 39.65 mW was over the whole bench run) | sign-off power, goals |
| static IR drop | 3% per rail, fed from the TopMetal1 pins, at the windowed power | VDD 0.028%, VSS 0.030% at 53.95 mW (release 1.0: 0.031%, 0.035% in run r10) | sign-off ir |
| frame interval | at most 2,048 cycles | 2,048 (`bench_frame_cycles`) | sign-off bench |
| planned size | about 30,000 logic cells | 27,813 logic cells (sign-off `synth_cells`); 41,828 cells placed and routed, decap and fill aside | sign-off size |
| outline | frozen at RTL freeze: die 4181.94 x 1045.49 um, core 4141.44 x 994.14 um, sized at 52% utilization; die area at most 4,372,200 um2 | the frozen die and core (4,372,156 um2); utilization 52.29%, within the 52.5% ceiling | `make check-utilization`, sign-off goals |
| decoupling | decap placed before detailed routing and kept by the ECO stage | 75,191 cells, 2,595 pF; 49.6% of the free sites left for ECO hold cells | `make check-decap` |
| spare cells | a group within about 150 um of every point of the logic channel | 44 groups of 2 inverters, NAND2, NOR2, MUX2, buffer and scan flop; every channel point within 155.0 um of one after legalization (148.6 um as laid out) | `make check-floorplan` |
| DRC, LVS, antennas | clean, no waiver | 0 markers (3 of 3), 13 of 13, 1 of 1 | sign-off drc, lvs, antenna |
| TopMetal2 | none in the block | no shape, TM2.bR 0 markers | `make check-gds` |
| scan | every flop in a chain, chains by domain | 10 chains, 4,823 flops (44 spare flops among them), all shift | `make check-scan` |
| reset | no unknown control output after reset | 0 unknown in 30 samples | `make check-reset` |
| structure, crossings, equivalence | pass | 7 of 7, 11 of 11, 6 of 6 | sign-off |
| gate-level simulation | every run from random starts | 24 of 24 (12 runs each on the synthesized and the final netlist) | sign-off gatesim |
| bench | every run passes | sign-off bench 17 of 17 | sign-off bench |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | lines 99.9%, branches 98.7%; 29 of 30 and 17 of 20 caught | sign-off coverage, mutants |
| hand-off views | GDS, LEF, Liberty early and late per mode and corner, SPEF at slow and fast, netlist, SDC of both modes, clock-trunk report; no model arc more than 5 ps in the chip's favour | all built and read back; 5,798 arcs of 12 models (8 models and 4 chip-top pairs) at 0.000 ns from flat timing, none in the chip's favour | `make views`, `make check-views` |

## Closed and open

Closed in release-6 for release 1.2: every check of the sign-off command in
the release 1.2 configuration (SIGNOFF PASS), with the frozen base layers,
placement, pins, outline, ports and clock tree, equivalence with the
patched synthesis and the patched RTL, the patched bench on the RTL and
both netlists, and every own check of the change: the unit bench of the
same-cycle rule, the spare list, the mask report, scan, reset, skew, clock
layers and spacing, GDS, utilization, decap and the views' read-back.

Open or not done for release 1.2:

* The release 1.1 power goal stays open on the release 1.1 configuration
  (below); the change left power at 53.95 mW.
* `make signoff` of release-6 exited 2: a race between its two concurrent
  makes stopped the release 1.2 branch before its sign-off command, which
  was then run by hand on the same build. The fix (commit 705a44a) has not
  been run as a whole `make signoff`.
* The unit bench of `wto_config` runs in Icarus through `make eco-unit` and
  the sign-off faults check, not inside the sign-off bench, so it adds
  nothing to the coverage and mutants figures.
* Four legs of the ID correction run 545 to 597 um from freed `buf_1`
  repeaters, at the edge of the 600 um that the plan allows; their slowest
  transition at slow is 0.51 ns, and the slowest of every changed net
  0.635 ns (`eco_hrdata1`, a NAND2 over 529 um), against 0.8 ns.
* The bench does not test, from the ports, a clear of `DED_COUNT` in the
  cycle of a double error, both words of a voice with double errors
  (except when saturated), an audio reset with `DED_STOP` set, or the
  output-half condition together with `DED_STOP`.
* The model's own self-test (`model/test_model.py`) fails on release 1.1
  already: its check of stale case files opens the folders under
  `tests/cases` as files. The model is frozen with release 1.1, so the miss
  stands.

Closed in release-5 for release 1.1, the checks that passed: setup and hold at the slow and
fast aged corners in both modes, skew, clock and data slew, fanout 8 on
every net with the clock nets, every clock trunk on Metal4 and Metal5 at
double width and double spacing (the spacing now measured by
`make check-clock-spacing`), static IR drop, DRC and LVS without waiver
with the decap and the spare cells in the layout, the frame interval of
2,048 cycles, the frozen outline, no TopMetal2, and timing models that no
arc lets favour the chip by more than 5 ps.

Open, in `signoff/pending`:

* Power: 53.95 mW over the workload's frames against the goal of at most
  49.5 mW, 4.30 mW down from release 1.0's 58.25 mW. The SRAMs draw
  24.26 mW and every SRAM access in the window is used. Three attempts are
  recorded: the `buf_8` tree, the finer clock gating, and weaker leaves
  under the gates, which broke the 0.6 ns skew limit (`runs/clock_power.rst`,
  `runs/power_1_1.rst`). What stays over the goal lies in the trees below
  the 62 new clock gates, whose leaves the tree builder takes from its tree
  buffer, and in the lane's data-path registers, which load in 94% of the
  cycles.

Known limits, none of them a failed check:

* The equivalence check passed with a note that 185 of its 16,651 compare
  points (in the decimator's multipliers) rest on 20,000 random cycles, not
  on a proof.
* The timing models are exact at the input edges that the sign-off drivers
  give. With every input transition doubled, flat timing gave latest
  outputs up to 52 ps later and hold up to 37 ps larger than the models at
  slow (run r10); the integration notes give the margin.
* Mutants: 3 of 20 in the control logic survive (`|valid` stuck at 0 in
  the logic of `u_lane.busy`, and the resets of `u_config.target_delay` and
  `u_config.param_lo_en` removed), and 1 of 30 over the whole RTL (the reset
  of the audio synchronizer `u_outbuf.u_aud_sync.stage`). The check passes
  its bars, and since the bench is locked in this release, the survivors
  stand as listed weaknesses without a better test.
* The spare flip-flops take `core_clk` in every group, since every group
  lies in an area of mostly `core_clk` registers; no spare sits outside the
  logic channel, west or east of the table row.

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

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), integration notes, design review, verification plan |
| `rtl/` | Verilog, one module per file; `wto_halfband_rom.v` is generated by `model/halfband_design.py` |
| `model/` | bit-exact reference model, halfband design, generator of the bench's data cases |
| `tb/` | self-checking top-level testbench |
| `eco/` | release 1.2: patches of the RTL, model and bench for the copy under `build/eco/src`, the unit bench of `wto_config`, and its write-wins fault |
| `tests/cases/` | data cases generated by `model/make_cases.py` |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `dockage_wto.sdc` for the flow |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage (routing in four sessions), and the make fragments |
| `scripts/` | the project's own checks (floorplan and spares, scan shift, reset, clocks, clock layers and spacing, GDS, utilization, decap), the read-back of the views, the power breakdown and the clock-tree power estimate |
| `signoff/` | sign-off configurations of releases 1.1 and 1.2, the locked limits, pending items, the digest of the release 1.1 GDS |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/dockage_wto.toml --only lock,design,bench,coverage,mutants`,
the flow through placement (`make place`), a check of the placed design for
unconstrained endpoints, constraints that match nothing, illegal macros and
loose supply pins (`make check-place`), the four-state reset simulation
(`make check-reset`), a scan shift through every chain of the placed
netlist (`make check-scan`), `signoff run --early` on the placed database,
the floorplan, spare-cell and scan check (`make check-floorplan`), and for
release 1.2 the patched copy, its synthesis and the unit bench
(`make eco-src eco-synth eco-unit`) and
`signoff run signoff/dockage_wto_eco.toml --only design,bench,coverage,mutants`.
It took 27 minutes (9 passed, 0 failed) on a clean clone of commit 705a44a
under `env -i` with an empty home directory, at low priority beside the two
sign-off commands of release-6; the release 1.2 steps took about 10 of them.

`make` builds the data cases, the netlist, the layout through the ECO stage,
fill and GDS (`build/final/`) and the hand-off views (`build/views/`), then
release 1.2: the base check against the digest, the patched copy and its
synthesis, the change's layout (`build/eco/final/`) and its views
(`build/eco/views/`). The routing stage runs four OpenROAD sessions: global
routing and repair, the clock trunks alone on Metal4 and Metal5 with their
antenna rounds, the notches beside the trunks' pin stacks, and the signal
nets around the held trunks. `make signoff` builds the release 1.1 layout
and then runs both releases side by side: for each, the sign-off command on
its layout, the project's own checks (`make checks`, `make eco-checks`),
the read-back of its views (`make check-views`, `make eco-check-views`) and
the tables of the integration notes; release 1.2 adds the unit bench, the
spare list (`make eco-spares`) and the mask report (`make mask-report`).
From a clean checkout it took 159 minutes on 15 cores in run release-6,
beside other runs, of which the DRC deck took 68 and 71 minutes for the two layouts.
OpenROAD runs with
`THREADS` threads (8 unless set, the count of release 1.1), and a stage reruns only
when the content of its inputs changes. `make power-breakdown` splits the
sign-off command's windowed power by cell class and unit, and
`make check-views-test`, `make check-clock-spacing-intruder`,
`make eco-base-check-test` and `make mask-report-test` show the model
comparison, the spacing check, the base digest and the mask report failing
on bad inputs.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU
make, and the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow
scripts' IHP platform under `$FLOW_HOME` (its RC settings).
