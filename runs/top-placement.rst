Top placement, run T1
=====================

The top was synthesized against the placed slice's abstract and slow timing
view (run S3) and placed with six slices, three columns with 10 um channels
and two rows facing a 129 um band. Its own logic is 8,537 cells (2,239
flops), against 28,000 in the plan: the skid buffers, sequencer, collector,
divider and APB block need no more.

The die came out at 792.7 x 528.7 um (1.499:1) and the keep-out at
(317.1, 290.8) um. Setup met by 56 ps and hold by 20 ps at SS with ideal
clocks. The longest path is the asynchronous reset from its pin to the core
reset synchronizer, bounded at one period (117 ps of slack).

The floorplan check passed every item: pin sides, mirrored upper row,
widest channel 10.01 um, keep-out obstructions on M1 to M6 with no cell
inside, three chains on ``clk`` of 644 flops and one on ``pclk`` of 303.

Not checked: the top's paths inside the slices (the slice view has its
port timing only), the clock tree and its port skew, routing, and every
corner but SS.
