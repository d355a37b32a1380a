Number of mix buses from the first synthesis
============================================

The specification plans about 30,000 logic cells and lets the first
synthesis choose ``NUM_BUSES`` between 6 and 10. The whole RTL was
synthesized by ``flow/synth.tcl`` at the slow corner's Liberty with the
parameter overridden, and the logic cells were counted without buffers, ties
or macros.

=========  ===========  ==================  ===========
NUM_BUSES  logic cells  area before scan    flip-flops
=========  ===========  ==================  ===========
6          25,576       0.408 mm2           4,278
8          26,413       0.423 mm2           4,478
10         27,509       0.439 mm2           4,678
=========  ===========  ==================  ===========

Ten buses come nearest the planned size, so ``NUM_BUSES`` is 10 from commit
32daed0 on. The count is 8% under the plan, which is within the planning
accuracy, so the planned size stands. The lane alone is about 11,300 cells,
most of them in its six multipliers. The RTL was neither padded nor cut.

The counts for 6 and 8 buses came from RTL that was still changing by about
300 cells between runs. A later synthesis of the committed RTL at ten buses
gave 27,441 logic cells (``make synth``, run place-10).
