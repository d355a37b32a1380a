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

The picture is the routed design of run base-2, the first layout of the
release 2.0 source, drawn by `make route-image` (table SRAMs along the north
edge, parameter, phase and delay-line SRAMs along the south edge, the logic
in the channel between them).

## Release 2.0: the source

Release 2.0 is the next mask set on all layers. It carries release 1.2's
function in the source, and is where the release 1.1 power goal (at most
49.5 mW over the workload frames) and spare cells in every clock domain
are to be closed. Its first step, the source, is at the head; its layout
step has not started, so **no release is declared at the head**, and the
head's layout is the baseline of the power work, not a candidate.

| item | where | state |
| --- | --- | --- |
| `rtl/` is release 1.2's patched RTL with `ID` 0x5754_4F03 (revision byte 0x03) | `runs/source_2_0.diff` (`scripts/release_diff.sh b61923f`, which runs `make eco-src` of that commit in a scratch folder) | rtl/ differs from release 1.2's patched RTL in the `ID` constant alone |
| model and data cases | `model/`, `tests/cases` (`make cases`) | the model differs in `ID` and in its stale-case test, which now copies only the `.hex` cases and passes (13 of 13); of the five cases only `pages.hex` differs from release 1.2's, in the `ID` word (from release 1.1's also in the `CTRL` read of 3) |
| bench | `tb/`, `design.json` | release 1.2's patched bench reading `tests/cases`, expecting 0x5754_4F03; `ded_stop`, and the new `ded_both`, `ded_half` and `ded_audio_reset`, run after tests of related runs, so the bench keeps twelve runs |
| same-cycle rules of `CTRL` and `DED_COUNT` writes with a double error | `tb/unit/wto_config_tb.sv`, `tests/cases/faults/`, `make unit`, `make unit-faults` | 106 checks; three planted faults, each failing the unit bench in `make unit-faults` and in the sign-off faults check |
| SRAM power by access | `make sram-power` (`scripts/sram_power.py`), `make sram-power-test` | the sign-off power check counts the square of each macro's access rate; the own count gives 35.40 mW for the eight macros where the check gives 24.26 mW (`tb/pending`, row `own:power:sram_access`) |
| power budget of the power work | `make power-budget` (`flow/budget.mk`), `runs/power_budget.rst` | the items that keep every slew and skew limit give 1.61 mW at sign-off (36% of 4.45 mW), about 2.1 mW with gate cloning; the budget cannot be shown to reach 4.45 mW on the baseline |
| baseline | run base-2 | SIGNOFF OPEN (29 passed, the power goal open at 53.64 mW); every own check passed; figures below |
| release 1.2's patches, configuration and base digest | commit b61923f | retired from the head; `make eco-src` and the release 1.2 sign-off run from that commit |
| the metal-change machinery (`flow/eco_change.tcl` with a change's edits in `ECO_EDITS`, `flow/eco_procs.tcl`, `flow/eco_layers.tcl`, `scripts/gds_digest.py`, `scripts/mask_report.py`) | `flow/eco.mk` | kept with its fail tests `make eco-base-check-test` and `make mask-report-test`, which pass on base-2's GDS; a change's layout now goes to `build/metal`, and the head builds without make's override warnings |

Every figure of the baseline comes from run base-2: `make signoff THREADS=8
SIGNOFF_FLAGS=--record` on a clean clone of commit 1197333 beside the locked
limits, with an empty home directory, stopped by the routing stage's own
bound at global route and continued at commit aec48d7, which moved that
bound and changed nothing else (record `runs/base_2.rst`, figures
`runs/signoff.csv`). The sign-off command gave **SIGNOFF OPEN**: 29 checks
passed and the goals are open on power alone, at 53.64 mW against at most
49.5 mW. Every own check passed. The bench of the head (commit fc47873, with
the new tests and faults) ran on base-2's netlists in run bench-2.

| target | specification | baseline (base-2) | release 1.2 (release-6) | source |
| --- | --- | --- | --- | --- |
| function | `ID` 0x5754_4F03, `CTRL.DED_STOP` | bench 17 of 17 and gate-level 24 of 24 with the head's bench (bench-2); unit bench 106 checks, 3 faults caught | `ID` 0x5754_4F02 | sign-off bench, gatesim, faults; `make unit`, `make unit-faults` |
| setup, slow aged corner | 10 ns core, 20 ns hclk, 81.38 ns aud_clk; derate 1.113 / 0.95 | func +0.897 ns, shift +2.586 ns | func +1.026 ns, shift +2.158 ns | sign-off slack |
| hold, slow and fast | met in both modes | slow +0.205 ns, fast +0.068 ns | slow +0.187 ns, fast +0.075 ns | sign-off slack |
| core clock skew | at most 0.6 ns over every sink, SRAM clock pins included | 0.557 ns slow, 0.205 ns fast (4,519 sinks) | 0.527 ns, 0.218 ns | `make check-clocks` |
| clock slew | at most 0.4 ns at every tree pin | 0.261 ns slow, 0.123 ns fast (8,833 pins); 135 ps at typical in sign-off | 0.223 ns, 0.123 ns | `make check-clocks`, sign-off clocks |
| data slew, fanout | 0.8 ns (the macros' own limits where lower), 8 | 0 pins over; 0.590 ns at a parameter SRAM address against its 0.595 ns | 0 pins over | sign-off electrical |
| clock trunks | Metal4 and Metal5, double width and spacing | 844 trunks, 0 segments below Metal4, nearest other net 0.422 um | 831 trunks, the same | `make check-clock-layers`, `make check-clock-spacing` |
| power | at most 49.5 mW over the workload's frames, typical corner (sign-off figure) | **53.64 mW, open** | 53.95 mW | sign-off power, goals |
| SRAM power by access | (given beside the sign-off figure) | 35.40 mW for the eight macros, where the sign-off check gives 24.26 mW | the same | `make sram-power` |
| static IR drop | 3% per rail | VDD 0.038%, VSS 0.028% | VDD 0.028%, VSS 0.030% | sign-off ir |
| DRC, LVS, antennas | clean, no waiver | 0 markers (3 of 3), 13 of 13, 1 of 1 | the same | sign-off drc, lvs, antenna |
| outline, utilization | frozen die 4181.94 x 1045.49 um; at most 52.5% | the frozen die; 52.28% | 52.29% | `make check-utilization`, sign-off goals |
| scan, reset | every chain shifts; no unknown output after reset | 10 chains, 4,824 flops; 0 unknown in 30 samples | 4,823 flops | `make check-scan`, `make check-reset` |
| equivalence, RTL, structure, crossings | pass | 6 of 6, 7 of 7, 7 of 7, 11 of 11 | the same | sign-off |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 99.9%, 98.9%; 29 of 30, 17 of 20 (the same in bench-2) | 99.9%, 98.9%; 29 of 30, 17 of 20 | sign-off coverage, mutants |
| decap, TopMetal2 | decap kept; no TopMetal2 | 74,990 cells, 2,590.2 pF; none | 75,191 cells | `make check-decap`, `make check-gds` |
| hand-off views | read back, no model arc over 5 ps in the chip's favour | built and read back, 5,798 arcs within 5 ps; not handed off | handed off for release 1.2 | `make views`, `make check-views` |

## Closed and open

Closed at the head: the release 2.0 source in `rtl/`, `model/`, `tb/` and
`tests/cases`, with the comparison against release 1.2's patched source;
the new bench tests and the unit bench's same-cycle rules with their
faults; the own SRAM access count; the measured budget; and every check of
the sign-off command on the baseline but the power goal, with every own
check passing.

Open:

* Power: the baseline draws 53.64 mW over the workload frames against the
  goal of at most 49.5 mW (`tb/pending`). The measured budget
  (`runs/power_budget.rst`) reaches 1.61 mW with the items that keep every
  slew and skew limit (weaker leaves and balancing cells, gating of two
  ungated groups, held macro addresses), about 2.1 mW with gate cloning,
  and at most 5.54 mW with every item at its largest change, which breaks
  the skew limit and needs a tree balanced again at a power not yet
  measured. The capture registers of the macros were already gated by the
  read, and the hold cells at the macro inputs are budgeted at zero. The
  budget therefore does not reach the 4.45 mW that the plan asks for before
  layout trials.
* The sign-off power check counts the square of each SRAM's access rate
  (`tb/pending`, `own:power:sram_access`, a limit of the command). On
  the baseline it gives the eight macros 24.26 mW where their accesses
  draw 35.40 mW, so the block draws about 64.8 mW over the frames. The
  goal stays on the sign-off figure, and the integration notes give both.
* Four mutants survive (`u_lane.busy` without `|valid`, and the resets of
  `u_config.param_lo_en`, `u_config.target_delay` and
  `u_outbuf.u_aud_sync.stage`). None of them is reached by any port-level
  test; the verification plan (*Mutants*) gives the reason for each, from
  the RTL and a probe of the twelve runs, not from a proof.
* The unit bench of `wto_config` counts in the sign-off command only as an
  extra bench of another top, so it adds nothing to the mutants of
  `dockage_wto` and does not count at a release.
* Core skew on the baseline is 0.557 ns, 43 ps inside the limit; the slew
  at a parameter SRAM's address is 5 ps inside the macro's limit.
* A whole `make signoff` of the head has not been run. Base-2 ran the
  target of commit aec48d7; the steps that the head adds to it (the
  bench's new tests, the unit bench's new checks and faults, and
  `make sram-power`) ran on base-2's build afterwards (runs bench-2 and
  base-2's SRAM count). No RTL, constraint or flow script of the layout
  changed since; `design.json` (the bench's runs) did, which reruns
  synthesis, and the head's synthesis gives base-2's netlist byte for
  byte, so the later stages keep their stamps.
* The layout step of release 2.0 (power recovery, spares at the west and
  east ends and in the `hclk` and `aud_clk` chains, the digest of the
  release 2.0 GDS) has not started, and no release 2.0 view is handed off.
* The equivalence check rests 185 of 16,654 compare points (in the
  decimator's multipliers) on 20,000 random cycles, not on a proof.
* The timing models are exact at the input edges that the sign-off drivers
  give; with every input transition doubled, flat timing gave outputs up to
  52 ps later than the models at slow (run r10).

## Releases

| release | `ID` | declared at | figures from | verdict | rebuilt by |
| --- | --- | --- | --- | --- | --- |
| 1.0 | 0x5754_4F01 | 72737dd | run release-4 (clean clone of 72594db) | SIGNOFF PASS under the limits of its time; under the present limits its power reads 58.25 mW over the workload's frames (run r10) | `git checkout 72737dd`, then `make signoff` (4 threads by default; run r10 repeated release-4) |
| 1.1 | 0x5754_4F01 | 66d1667 | run release-5 (clean clone of 1f29c09); repeated by run base-1 | SIGNOFF OPEN: every check but the power goal (53.95 mW against at most 49.5 mW) | `git checkout 66d1667`, then `make signoff THREADS=8`; its GDS is the one that release 1.2's digest describes |
| 1.2 | 0x5754_4F02 | b61923f | run release-6 (clean clone of 577c1ad) | SIGNOFF PASS in its own configuration (metal-only change on 1.1's base layers); 1.1's configuration OPEN on power | `git checkout b61923f`, then `make signoff THREADS=8 SIGNOFF_FLAGS=--record`: rebuilds 1.1, checks its GDS against `signoff/base_1_1.digest`, applies the patches of `eco/` to a copy, runs the change and both sign-off configurations (188 minutes for a whole run of that commit on another machine) |

Each release's own section of the README at its commit gives its figures
and open items, and `runs/release_4.rst`, `runs/release_5.rst` and
`runs/release_6.rst` keep their records at the head.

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
(`runs/source_2_0.diff`).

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
(`make unit`, `make unit-faults`), the fail tests of the SRAM access count
and of the power budget (`make sram-power-test`, `make power-budget-test`),
the flow through placement (`make place`), a check of the placed design for
unconstrained endpoints, constraints that match nothing, illegal macros and
loose supply pins (`make check-place`), the four-state reset simulation
(`make check-reset`), a scan shift through every chain of the placed
netlist (`make check-scan`), `signoff run --early` on the placed database,
and the floorplan, spare-cell and scan check (`make check-floorplan`).
It took 25 minutes (12 passed, 0 failed) on a clean clone of commit
fc47873 under `env -i` with no home directory, at low priority beside other
runs.

`make` builds the data cases, the netlist, the layout through the ECO stage,
fill and GDS (`build/final/`) and the hand-off views (`build/views/`). The
routing stage runs four OpenROAD sessions: global routing and repair, the
clock trunks alone on Metal4 and Metal5 with their antenna rounds, the
notches beside the trunks' pin stacks, and the signal nets around the held
trunks. `make signoff` builds everything, runs the sign-off command, then
the project's own checks (`make checks`), the read-back of the views
(`make check-views`), the tables of the integration notes, the unit bench
with its faults and the SRAM access count (`make sram-power`). From a clean
checkout it took about 143 minutes in run base-2 beside other runs (21 to
the routing stage's stop, 122 from there), of which the DRC deck took 62.
OpenROAD runs with `THREADS` threads (8 unless set, the count of release
1.1), and a stage reruns only when the content of its inputs changes.

`make power-breakdown` splits the sign-off command's windowed power by cell
class and unit, and `make power-budget` measures the budget items on a
final database and its sign-off folder (about 15 minutes, most of it the
build of the load probe). A metal-only change on a released database gives
its edits in `ECO_EDITS` and the base's digest in `BASE_DIGEST` to
`make eco-base-check eco-layout mask-report`. `make check-views-test`,
`make check-clock-spacing-intruder`, `make eco-base-check-test`,
`make mask-report-test`, `make sram-power-test`, `make power-budget-test`
and `make unit-faults` show the model comparison, the spacing check, the
base digest, the mask report, the SRAM count, the budget and the unit
bench failing on bad inputs. `scripts/release_diff.sh COMMIT SCRATCH OUTPUT`
compares the head's source with a release's patched source.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU
make, patch, and the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow
scripts' IHP platform under `$FLOW_HOME` (its RC settings).
