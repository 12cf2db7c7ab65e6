================================
Run 01: first synthesis, lanes
================================

The first synthesis of the whole block was run at both candidate lane
counts with ``make synth`` at the SS corner (LVT base, SLVT allowed, scan
not yet inserted), from commit d735789 with ``GRAM_LANES`` at 2 and in a
scratch copy with it at 3. Synthesis took 18 seconds each at eight threads.

+--------------------------+-----------+-----------+
| unit                     | 2 lanes   | 3 lanes   |
+==========================+===========+===========+
| capture                  | 558       | 557       |
+--------------------------+-----------+-----------+
| read fan-in              | 528       | 528       |
+--------------------------+-----------+-----------+
| coefficient cache        | 1,354     | 1,354     |
+--------------------------+-----------+-----------+
| reflection lanes         | 6,765     | 6,628     |
+--------------------------+-----------+-----------+
| basis                    | 3,837     | 3,830     |
+--------------------------+-----------+-----------+
| Gram lanes               | 6,459     | 9,867     |
+--------------------------+-----------+-----------+
| Gram store ports         | 532       | 792       |
+--------------------------+-----------+-----------+
| datapath sequencer, glue | 430       | 569       |
+--------------------------+-----------+-----------+
| solver                   | 9,003     | 9,003     |
+--------------------------+-----------+-----------+
| coefficient link         | 181       | 181       |
+--------------------------+-----------+-----------+
| control                  | 846       | 846       |
+--------------------------+-----------+-----------+
| registers                | 655       | 655       |
+--------------------------+-----------+-----------+
| MBIST controller         | 153       | 153       |
+--------------------------+-----------+-----------+
| TAP                      | 451       | 451       |
+--------------------------+-----------+-----------+
| macro wrappers           | 2,681     | 2,681     |
+--------------------------+-----------+-----------+
| top level, resets        | 247       | 247       |
+--------------------------+-----------+-----------+
| **standard cells**       | 34,680    | 38,982    |
+--------------------------+-----------+-----------+
| cell area (um2)          | 4,722     | 5,192     |
+--------------------------+-----------+-----------+
| SLVT share of cells      | 13.0%     | 15.6%     |
+--------------------------+-----------+-----------+

The three-lane figures of units other than the datapath are taken from the
same run; they did not change. The estimate in the plan was about 50,000
cells. Three lanes come nearest, so ``GRAM_LANES`` was set to 3. The
macros' Liberty areas add up to 7,178 um2; their LEF outlines give 7,327 um2,
which is the figure the floorplan uses.

The solver is the largest unit, as planned, and the datapath is below its
estimate because the reflection and Gram lanes share their product stages.
Nothing was placed in this run, so timing is not judged here.
