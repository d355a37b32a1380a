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

The picture is the routed design of run release-4, drawn by
`make route-image` (table SRAMs along the north edge, parameter, phase and
delay-line SRAMs along the south edge, the logic in the channel between
them).

## Release 1.0

Release 1.0 is signed off by run release-4: a whole `make signoff` from a
clean checkout of commit 72594db beside the locked limits (record in
`runs/release_4.rst`, figures in `runs/signoff.csv`). The commits after
72594db add the abstract route test (`make check-abstract`) and documents,
and change no stage of `make` or `make signoff`. The sign-off command
gave **SIGNOFF PASS** and every check of the project's own passed, the
clock-layer report among them, so the block is signed off at its targets.
`signoff run signoff/dockage_wto.toml --release` on the same build gave
**SIGNOFF PASS** as well (30 passed, the record check among them). Every
figure below comes from release-4. This is one flat level, so its own
timing is the flat timing.

| target | specification | measured | source |
| --- | --- | --- | --- |
| setup, slow aged corner | 10 ns core, 20 ns hclk, 81.38 ns aud_clk; derate 1.113 / 0.95 | func +0.778 ns, shift +2.892 ns; typical +4.356 ns, fast +6.216 ns | sign-off slack |
| hold, slow and fast | met in both modes | slow +0.297 ns, fast +0.078 ns (func and shift) | sign-off slack |
| core clock skew | at most 0.6 ns over every sink, SRAM clock pins included | 0.518 ns slow, 0.240 ns fast, both modes | `make check-clocks` |
| clock slew | at most 0.4 ns at every tree pin | 0.205 ns slow, 0.128 ns fast (8,067 pins); 82 ps at typical in sign-off | `make check-clocks`, sign-off clocks |
| clock trunks | every clock net above the leaves on Metal4 and Metal5 at double width and double spacing | all 710 trunk nets: 0 segments below Metal4, 28,362 um on Metal4 and 65,472 um on Metal5, every one at double width | `make check-clock-layers` |
| data slew | 0.8 ns | 0 pins over; worst 0.524 ns at an SRAM address pin (its own limit 0.595 ns) | sign-off electrical |
| frame interval | at most 2,048 cycles | 2,048 (`bench_frame_cycles`) | sign-off bench |
| planned size | about 30,000 logic cells | 27,453 logic cells (sign-off `synth_cells`); 40,137 cells placed and routed | sign-off size, `make check-utilization` |
| outline | exactly 4:1, 52% utilization, die area at most 4,372,200 um2 | die 4181.94 x 1045.49 um (4,372,156 um2), core 4141.44 x 994.14 um; 52.02% | `make check-utilization`, sign-off goals |
| static IR drop | 3% per rail, fed from the TopMetal1 pins | VDD 0.027%, VSS 0.034% at 39.65 mW (workload, typical) | sign-off ir, power |
| DRC, LVS, antennas | clean, no waiver | 0 markers (3 of 3), 13 of 13, 1 of 1 | sign-off drc, lvs, antenna |
| TopMetal2 | none in the block | no shape, TM2.bR 0 markers | `make check-gds` |
| scan | every flop in a chain, chains by domain | 10 chains, 4,678 flops, all shift | `make check-scan` |
| reset | no unknown control output after reset | 0 unknown in 30 samples | `make check-reset` |
| structure, crossings, equivalence | pass | 7 of 7, 11 of 11, 6 of 6 | sign-off |
| gate-level simulation | every run from random starts | 24 of 24 (12 runs each on the synthesized and the final netlist) | sign-off gatesim |
| bench | every run passes | sign-off bench 17 of 17 | sign-off bench |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | lines 99.9%, branches 98.7%; 29 of 30 and 18 of 20 caught | sign-off coverage, mutants |
| hand-off views | GDS, LEF, Liberty and SPEF at slow and fast, netlist, SDC of both modes, clock-trunk report | all built and read back | `make views`, `make check-views` |

## Closed and open

Closed in release-4: setup and hold at the slow and fast aged corners in
both modes, skew, clock and data slew, every clock trunk on Metal4 and
Metal5 at double width, static IR drop, DRC and LVS without waiver,
utilization on the frozen outline, no TopMetal2, and the read-back of the
views. `signoff/pending` lists nothing.

Known limits, none of them a failed check:

* The equivalence check passed with a note that 184 of 16,350 compare
  points (in the decimator's multipliers) rest on 20,000 random cycles, not
  on a proof.
* The timing models (`build/views/*.lib`) carry no derate and are written
  for the functional mode only. They favour the chip by up to 0.40 ns (AHB
  input setup) at the slow corner against flat timing with the derate
  (`make check-views`), and the integration notes give the margins to hold
  back.
* Double spacing of the trunks is kept by the router (the trunk rule among
  the trunks, and held shapes grown by the rule's extra spacing against the
  signal nets); no check of the project's own measures it.
* The fast-corner hold margin, +0.078 ns at a table SRAM address input,
  is the thinnest of the design.

## RTL freeze

The RTL is frozen as of commit 32daed0, the last change to `rtl/` and
`design.json`, and the freeze was declared with commit d73a8b6, which fixed
the outline from the routed cell area of route-5. Later RTL changes need a
reason from a report, a review or a failing test.

The RTL was changed after the freeze because of the power report. Over the
sustained workload's frames (the bench's `workload_from_ns` to
`workload_to_ns`) release 1.0 draws 58.25 mW at the typical corner (run r10,
a clean rebuild of its commit), and release 1.1's goal is at most 49.5 mW. Every SRAM access in that window is used,
so the cause lies in flip-flops clocked in cycles in which they load nothing. The changes below
keep every output in every cycle, and the bench and its data cases are
unchanged.

| file | change |
| --- | --- |
| `rtl/wto_lane.v` | Fields that pass unchanged down the pipeline are written once into rings of entries and read back by their distance, each entry on its own clock gate: gain, bus, set, table read, tick and frame end from cycle 2 (13 entries), fraction, index parity, frame parity, odd address and weight from cycle 5 (7 entries). |
| `rtl/wto_lane.v` | Each pipeline stage is clocked only when a voice enters it, the wrap flags in 15 groups of eight voices, and the DED address only on a double error. |
| `rtl/wto_decimator.v` | The multiply steps are clocked by the tag of the read that they serve, and the results, the write data and the read and write pointers by their load conditions. |
| `rtl/wto_config.v` | The error and overrun counters, the request addresses and the command targets are clocked by their load conditions. |

Counted from the gate enables in the bench's workload run, the flip-flops
clocked in an average core cycle of the window fall from 2,238 to 1,493. The synthesis log gives 27,801 logic cells,
4,779 flip-flops and 125 clock gates, against 27,441, 4,678 and 63 for the
frozen RTL in the same flow.

## Layout of the repository

| folder | contents |
| --- | --- |
| `doc/` | specification, interface (ports and registers), integration notes, design review, verification plan |
| `rtl/` | Verilog, one module per file; `wto_halfband_rom.v` is generated by `model/halfband_design.py` |
| `model/` | bit-exact reference model, halfband design, generator of the bench's data cases |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | data cases generated by `model/make_cases.py` |
| `constraints/` | SDC by mode: `func.sdc`, `shift.sdc`, and `dockage_wto.sdc` for the flow |
| `flow/` | Yosys and OpenROAD Tcl, one script per stage (routing in four sessions), and the make fragments |
| `scripts/` | the project's own checks (floorplan, scan shift, reset, clocks, clock layers, GDS, utilization) and the read-back of the views |
| `signoff/` | sign-off configuration, the locked limits, pending items |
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
and the floorplan and scan check (`make check-floorplan`). It took 14
minutes on a clean clone of commit 2eb679c with an empty home directory.

`make` builds the data cases, the netlist, the layout through the ECO stage,
fill and GDS (`build/final/`) and the hand-off views (`build/views/`). The
routing stage runs four OpenROAD sessions: global routing and repair, the
clock trunks alone on Metal4 and Metal5 with their antenna rounds, the
notches beside the trunks' pin stacks, and the signal nets around the held
trunks. `make signoff` does the same and then runs the sign-off command, the
project's own checks (`make checks`), the read-back of the views
(`make check-views`) and the tables of the integration notes
(`make integration-tables`); from a clean checkout it took 79
minutes on 15 cores in run release-4. OpenROAD runs with `THREADS` threads
(4 unless set; release-4 used 8), and a stage reruns only when the content
of its inputs changes.

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU
make, and the IHP SG13G2 kit under `$PDK_ROOT` with the OpenROAD flow
scripts' IHP platform under `$FLOW_HOME` (its RC settings).
