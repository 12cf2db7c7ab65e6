=================================================
Run 08: the speed grade's first layout at 833 ps
=================================================

Release 1.1's routed layout misses 833 ps by 89.1 ps at 463 endpoints
(plan, section "Speed grade (release 1.2)", subsection "Paths at 833 ps").
Run 08 is the first layout of the speed grade ``dpde_fast``: release 1.1's
patched sources synthesized and laid out with release 1.0's layout
scripts and settings, unchanged, at 833 ps (``make fast-final`` on the
working tree of commit 0f15c72). It asked whether resynthesis alone closes
the shorter clock before any layout setting changes.

Synthesis at 833 ps gave 39,668 standard cells with 21.8% SLVT, against
38,941 and 14.0% at 943 ps, and its own estimate met the clock with 0 ps to
spare::

    Note: [FLOW-040] 39682 cells, 7542 of them registers, area 12426.2; the clock of 833 ps is met with 0 ps to spare

The stages then read:

+-----------------------------+----------+----------+
| stage (layout tool, SS/FF)  | setup ps | hold ps  |
+=============================+==========+==========+
| placement, ideal clocks     | -48.1    | -        |
+-----------------------------+----------+----------+
| clock tree, repaired        | +22.3    | +5.1     |
+-----------------------------+----------+----------+
| global route, repaired      | +20.8    | +10.0    |
+-----------------------------+----------+----------+
| final, func mode, SPEF      | +28.7    | +5.2     |
+-----------------------------+----------+----------+

At placement the misses were the flow constraints' ``scan_en`` paths into
SE pins (-48.3 ps), which the flow times at the core clock and sign-off
only in shift, and eight ends of the reflection accumulate (-28.2 ps).
The tree stage's repair closed both. On the final layout no path class is
within 28 ps of failing: the reflection multiply keeps 28.7 ps, the Gram
multiply 33.1 ps and the Gram lane accumulate 35.3 ps
(``scripts/path_classes.py``).

Sign-off of this layout (``make fast-signoff``, with
``signoff/dpde_fast.toml``) passed the 18 checks that it reached, among
them slack (96 of 96; setup +41.3 ps at SS, hold +5.8 ps at FF), clocks,
electrical, crossings, equivalence, bench, coverage, routing, power, IR
(10.84 mV or 1.55% on VDD and 13.25 mV or 1.89% on VSS, at the solver
macro) and DRC. It was stopped during the gate-level simulation, because
the two changes below made a new layout that needed the whole sign-off
anyway, so gatesim, mutants and the record were not run on this layout.
The cells' power was 83.5 mW at TT on the workload, and the assumed macro
power adds 40.8 mW.

The own checks on this layout (``make fast-measure``) gave a core skew of
34.5 ps, hold buffers of 6.4% of the cell area and 18.7% SLVT cells. Of the
5,224 hold buffers, 2,472 sat on shift paths.

Two faults came out of this run and its review (design review, findings F1
and F4):

- The chains are stitched before the clock tree exists, so shift paths
  cross clock leaves and take hold buffers.
- The scan pins are placed above each chain's stripe at stitching, and the
  new placement moved all 32 of them, so the layout was not pin-compatible
  with release 1.0.

Run 09 tried the fixes, and run 10 signs off the layout that the committed
settings build.
