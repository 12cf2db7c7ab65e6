==========================================================
Run 22: the layout timer against sign-off's on release 1.3
==========================================================

Release 1.3's layout (``build/dpde_spare``, final DEF md5 4c2e9f0c) meets
setup at SS with +12.8 ps in the flow's own measurement (``make
spare-measure``, functional, capture and MBIST modes alike) and with
+38.5 ps in sign-off. Run 22 finds out where the difference comes from, so
that the flow knows how far to trust its own reading. Nothing was rebuilt
and sign-off was not run again, because ``build/signoff/dpde_spare`` holds
a complete timing folder for every mode and an extraction of the same DEF.

Method
======

``scripts/timer_split.tcl`` reads the final DEF and the functional
constraints once and times them in three corners:

+---------+------------------------------------+---------------------------------+
| corner  | libraries                          | parasitics                      |
+=========+====================================+=================================+
| flow    | the flow's (LVT and SLVT at SS,    | the flow's extraction,          |
|         | and the macros')                   | ``6_final.spef``                |
+---------+------------------------------------+---------------------------------+
| wires   | the flow's                         | sign-off's extraction,          |
|         |                                    | ``parasitics/SS.spef``          |
+---------+------------------------------------+---------------------------------+
| signoff | sign-off's (its own copies of the  | sign-off's extraction           |
|         | two SEQ libraries)                 |                                 |
+---------+------------------------------------+---------------------------------+

For sign-off's five worst paths of ``clk`` and each corner's own five
worst, it reports every stage with input pins, slews and loads, and it
lists each endpoint within 150 ps. We ran it in the layout tool, as
``tools/tools.mk`` runs the measurement scripts, and then the same script
in OpenROAD, the timer that sign-off runs, with ``SPLIT_PATHS`` naming the
first run's paths so that both timers report the same ones. The layout
tool took about five seconds and OpenROAD about two minutes.
``scripts/timer_split.py`` then splits each difference by stage. The delay
on input pin lines is wire, the delay on output pin lines and the library
setup time are cell, and the launch and capture latencies with the
reconvergence credit are clock.

In OpenROAD the ``signoff`` corner gives sign-off's own slack (its
``timing/func/SS/sta.tsv``) at all 563 endpoints within 150 ps to
0.001 ps, +38.54 ps at the worst, so we take it as sign-off below. In the
layout tool the ``flow`` corner gives the measurement's +12.81 ps.

The two timers read the same layout. Sign-off exports the DEF to its own
database (``layout/final.def``, md5 4c2e9f0c) and extracts it with
OpenROAD's extractor, the platform's ``rcx_patterns.rules`` and the via
resistances of the platform's ``setRC.tcl`` set on the cut layers. Its
timer reads ``constraints/dpde_func.sdc`` with propagated clocks and
on-chip variation, as ``scripts/mode_timing.tcl`` does. It also reads the
RVT libraries, which the layout does not use (no RVT cell), and its copies
of the SEQ libraries, which differ only in a ``when`` condition on the
clock gates' falling GCLK arc. ``scripts/mode_timing.tcl`` does not read
``setRC.tcl``. ``flow/final.tcl`` sources it before extraction, but the
extraction repeated without it gave ``6_final.spef`` again to rounding, so
the platform's wire values do not enter the measurement.

Results
=======

Slack (ps) of the five worst paths of each timer, six paths in all, with
sign-off's gain over the flow split by stage. Every name is under
``u_datapath`` and every register is a ``$_DFF_P_``. The flow column is the
measurement, and the first five rows are sign-off's five worst in order.
In the flow, ``wr_data[29]`` is the fourth worst and
``u_im.low[19]`` the sixth.

+----------------------------------+----------------------------------------+-------+----------+------------+------+------+-------+
| start                            | end                                    | flow  | sign-off | difference | wire | cell | clock |
+==================================+========================================+=======+==========+============+======+======+=======+
| ``u_gram_port.lane_old[64]``     | ``gen_gram[1].u_lane.wr_data[31]``     | +12.8 | +38.5    | 25.7       | -0.1 | 25.4 | 0.4   |
+----------------------------------+----------------------------------------+-------+----------+------------+------+------+-------+
| ``gen_gram[1].u_lane.b_i[2]``    | ``gen_gram[1].u_lane.u_re.low[25]``    | +31.9 | +43.2    | 11.3       | 0.0  | 11.4 | -0.1  |
+----------------------------------+----------------------------------------+-------+----------+------------+------+------+-------+
| ``gen_gram[1].u_lane.b_i[2]``    | ``gen_gram[1].u_lane.u_re.low[24]``    | +32.0 | +43.2    | 11.3       | 0.0  | 11.4 | -0.1  |
+----------------------------------+----------------------------------------+-------+----------+------------+------+------+-------+
| ``gen_gram[0].u_lane.a_q[3]``    | ``gen_gram[0].u_lane.u_re.high[24]``   | +33.7 | +45.0    | 11.4       | 0.0  | 11.2 | 0.2   |
+----------------------------------+----------------------------------------+-------+----------+------------+------+------+-------+
| ``gen_reflect[1].u_lane.y_i[2]`` | ``gen_reflect[1].u_lane.u_im.low[19]`` | +35.0 | +45.8    | 10.8       | 0.0  | 10.6 | 0.2   |
+----------------------------------+----------------------------------------+-------+----------+------------+------+------+-------+
| ``u_gram_port.lane_old[64]``     | ``gen_gram[1].u_lane.wr_data[29]``     | +33.0 | +56.4    | 23.5       | -0.1 | 23.1 | 0.4   |
+----------------------------------+----------------------------------------+-------+----------+------------+------+------+-------+

The same gain by cause: the flow's extraction against sign-off's, both in
the layout tool's timer (the ``wires`` corner against ``flow``), and the
layout tool's timer against sign-off's on the same extraction.

+----------------------------------------+------------+-------+
| end                                    | extraction | timer |
+========================================+============+=======+
| ``gen_gram[1].u_lane.wr_data[31]``     | 10.4       | 15.3  |
+----------------------------------------+------------+-------+
| ``gen_gram[1].u_lane.u_re.low[25]``    | 11.3       | 0.0   |
+----------------------------------------+------------+-------+
| ``gen_gram[1].u_lane.u_re.low[24]``    | 11.3       | 0.0   |
+----------------------------------------+------------+-------+
| ``gen_gram[0].u_lane.u_re.high[24]``   | 11.2       | 0.2   |
+----------------------------------------+------------+-------+
| ``gen_reflect[1].u_lane.u_im.low[19]`` | 10.8       | 0.0   |
+----------------------------------------+------------+-------+
| ``gen_gram[1].u_lane.wr_data[29]``     | 10.6       | 12.9  |
+----------------------------------------+------------+-------+

So the five worst paths read 10.8 to 25.7 ps lower in the flow than in
sign-off, not 15 to 25 ps. The wires between gates add the same delay in
both (within 0.1 ps), and the clock differs by 0.4 ps at most. The launch
clock of the worst path arrives at 249.0 ps in the flow and at 248.4 ps in
sign-off, its capture clock at 214.3 ps and 214.1 ps after the edge, and
both credit 12.9 ps of reconvergence. Every other picosecond is cell
delay, which has two causes.

Cause
=====

The flow's extraction puts more capacitance on every net. Over the 52,741
nets it gives 64.10 pF against sign-off's 58.64 pF (+9.3%, and +15% on
the median net), with more of it to ground (46.49 against 30.02 pF) and less
as coupling (17.61 against 28.62 pF). Resistance is within 2% (16.41
against 16.71 Mohm summed). On the worst path each load is up to 7% heavier
(the launch register's ``QN``, 1.98 against 1.85 fF), each cell 0.1 to
0.9 ps slower, and the sum is 10.4 to 11.3 ps on every path of the table.
The layout tool's extraction gave the same capacitance from the DEF as
from its database, and with other settings of coupling reach and context.
Its older extraction versions read 7.5% over sign-off's. We did not
trace the excess to a layer.

The layout tool's timer also adds a delay where the inputs of a gate carry
one signal, which it times as switching together. Sign-off's timer takes
each input alone. On the worst path this falls on one full adder, where
the carry input's rise gives the ``CON`` fall. At the same slew (75.6 ps)
and load (1.55 fF) both timers look up the same table value (29.61 ps),
and the layout tool adds 11.2 ps to it before the 1.05 derate::

    layout tool, flow's extraction
         2    1.59   64.37   43.39 1032.86 v u_datapath.gen_gram[1].u_lane._1341_/CON (FAx1_ASAP7_75t_SL)
    layout tool, sign-off's extraction
         2    1.55   63.56   42.87 1022.94 v u_datapath.gen_gram[1].u_lane._1341_/CON (FAx1_ASAP7_75t_SL)
    OpenROAD, sign-off's extraction
         2    1.55   60.95   31.09 1010.52 v u_datapath.gen_gram[1].u_lane._1341_/CON (FAx1_ASAP7_75t_SL)
    sign-off's own setup.rpt (ns)
         2    1.5525    0.0610    0.0312    1.0105 v u_datapath.gen_gram[1].u_lane._1341_/CON (FAx1_ASAP7_75t_SL)

The slower edge costs the next gate another 2.9 ps, so the adder accounts
for 15.3 ps of the worst path and 12.9 ps of ``wr_data[29]``, which
shares it. Over the 672 endpoints within 150 ps the term moves 54
endpoints by more than 1 ps and 28 by more than 5 ps, at most 15.4 ps. All
but the solver's ``phase`` register (2.6 ps) are adder and multiplier bits
of the Gram and reflection lanes, the basis unit and the solver. The term
appears once ``scan_en`` is held at 0, as in the functional, capture and
MBIST modes. Under the flow's own constraints, which leave it free, the
same path reads +25.1 ps
(``reports/6_final_timing.rpt``, and ``TIMING_MODE=flow`` in run 22), and
a check with those constraints and ``scan_en`` alone held at 0 read
+12.8 ps again. Repair therefore did not chase the 12.8 ps, since it runs
under the flow's constraints.

With the layout tool's setting that times such inputs one by one (a
setting of the tool itself, given from a scratch file outside the project
around the same script), the layout tool read +28.24 ps on its own
extraction and +38.49 ps on sign-off's, against sign-off's +38.54 ps. The
libraries play no part. The ``wires`` and ``signoff`` corners agree at
every path and endpoint in both timers.

Reports
=======

``scripts/timer_split.py`` on the worst path: the slack in each timer and
corner (layout tool, then OpenROAD, each with the flow, wires and signoff
corners), then sign-off's gain split by stage and by cause, and the stage
that gains most (lines wrapped)::

    u_datapath.u_gram_port.lane_old[64]$_DFF_P_  u_datapath.gen_gram[1].u_lane.wr_data[31]$_DFF_P_
        12.81  23.24  23.24  28.33  38.54  38.54 ...  38.54
        12.81  38.54  25.73  wire -0.09  cell 25.41  clock 0.41  extraction 10.43  timer 15.30
        launch 249.01/248.35  capture 1157.27/1157.05
        u_datapath.gen_gram[1].u_lane._1341_/CON (FAx1_ASAP7_75t_SL) out v: slew 64.4/61.0
        load 1.59/1.55 delay 43.39/31.09 gain 12.30

Every endpoint within 150 ps in the flow's reading, against sign-off's own
slack (``one_by_one`` is the run with inputs timed one by one)::

    layout: 675 endpoints (0 not in sign-off's facts); gain least 4.9, 5% 7.3, median 11.1, 95% 16.9, most 25.7
        sign-off slack under 50: 11 endpoints, least gain 8.5, median 11.3
        sign-off slack under 100: 326 endpoints, least gain 5.7, median 10.9
    one_by_one: 672 endpoints (0 not in sign-off's facts); gain least 4.9, 5% 7.0, median 10.7, 95% 15.2, most 17.6
    signoff/signoff against sign-off's facts: 563 of 563 endpoints found, largest difference 0.001
    layout extraction: 569 endpoints, least 4.9, median 10.2, most 17.2
    one_by_one over layout: 672 endpoints, 54 by over 1 ps, 28 by over 5 ps, most 15.4

The endpoint with the least gain is
``gen_gram[1].u_lane.product_re[17]`` (+145.0 ps in the flow, +149.9 ps in
sign-off). The extractions, summed over every net (flow, sign-off, ratio)::

    total capacitance (pF)  64.1047     58.6366     1.0933
    grounded (pF)           46.4922     30.0186     1.5488
    coupled (pF)            17.6125     28.618      0.6154
    resistance (ohm)        1.64073e+07 1.67077e+07 0.9820
    median ratio of a net's total capacitance: 1.1524

What the flow should change
===========================

The layout tool's timer should take a gate's inputs one at a time, as
sign-off's does. That is a setting of the tool, so it belongs with the
tool's hooks in ``tools/`` and in the measurement call of
``tools/tools.mk``. With it the measurement reads +28.2 ps on release 1.3,
and the gap left is the extraction alone, 4.9 to 17.2 ps over the
endpoints within 150 ps (median 10.2). That gap lies on the safe side, and
we keep the flow's extraction as it is.

The flow read less than sign-off at every one of the 675 endpoints within
150 ps, by 4.9 ps at the least, with or without the timer setting. So the
layout-stage target can be relaxed by 4.9 ps at most, and we would take
4 ps. A final reading of -4 ps on the flow's own extraction would then
still pass sign-off, and repair could aim at a 6 ps setup margin
(``setup_margin``) instead of 10 ps. Neither the median gap (11 ps) nor the
worst path's 25.7 ps may be counted on, so an ECO that judges its paths in
the layout tool has 4 ps in hand, not 15 to 25 ps. These figures come from
one layout. The repair margin acts on routing estimates, which run 22 did
not compare with sign-off, so we would lower it only once a layout built
with the lower margin has been signed off.

What was run and what was not
=============================

Run from ``/work/main`` with the flow settings and constraints of commit
8d47f03, ``PLATFORM_DIR`` set and four threads each, output under
``/var/cache/dpde-work/timer/``:

- ``scripts/timer_split.tcl`` in the layout tool, as above, with
  ``BUILD_DIR=build/dpde_spare`` and ``SIGNOFF_DIR=build/signoff/dpde_spare``
  (``split_layout``), and again with ``TIMING_MODE=flow``
  (``split_layout_flow_mode``).
- The same script in OpenROAD, ``openroad -exit -no_init -no_splash
  -threads 4``, with ``SPLIT_PATHS=.../split_layout/paths_flow.rpt``, in
  the functional mode and with ``TIMING_MODE=flow`` (``split_signoff``,
  ``split_signoff_flow_mode``).
- The same script in the layout tool with inputs timed one by one, from a
  scratch file, with ``SPLIT_PATHS`` as above (``split_layout_one_by_one``).
- ``python3 scripts/timer_split.py --layout .../split_layout --signoff
  .../split_signoff --also one_by_one=.../split_layout_one_by_one
  --other-mode flow_mode=.../split_layout_flow_mode --other-mode
  signoff_flow_mode=.../split_signoff_flow_mode --facts
  build/signoff/dpde_spare/timing/func/SS/sta.tsv --stages
  .../stages.tsv --spef build/dpde_spare/6_final.spef
  build/signoff/dpde_spare/parasitics/SS.spef``.
- Scratch checks that are not in the project: ``report_dcalc`` on the
  adder's arc in both timers, the layout tool's extraction of
  ``6_final.odb`` repeated with and without ``setRC.tcl``, from the DEF,
  and with the settings and versions named above, and the flow's
  constraints with ``scan_en`` alone held at 0.

No layout was built and no sign-off was run. Only setup at SS was
compared. Hold at FF, the shift mode and the other levels were not, and
the placement and global route estimates that repair uses were not
compared with sign-off. The timer setting and the relaxed margin were not
tried in a layout run, and the source of the extra capacitance in the
layout tool's extraction was not found.
