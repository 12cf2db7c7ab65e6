=====================================
Run 10: the speed grade signed off
=====================================

Run 10 built the speed grade from the committed settings (chains by clock
leaf, release 1.0's scan pins) in ``build/dpde_fast`` and ran ``make
fast-signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on the working tree
of commit 6cd7246, whose layout scripts and configurations it used. The
final DEF is byte for byte that of run 09's second trial (md5 01af6256).
A first start at ``-j 4`` was stopped after 13 minutes and restarted at
``-j 12``, which took the whole target to 39 minutes: the sign-off 32, the
shift configuration 6 and the own checks and views the rest.

The sign-off's verdict::

    PASS  crossings    17 of 17 items passed
    PASS  slack        96 of 96 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=6684.7 wire_length_um=3.6933e+05 power_mw=124.4
      period_ns=0.833 setup_slack_ns=0.031272 hold_slack_ns=0.008384 ...
    SIGNOFF PASS dpde_fast: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst setup path is a Gram lane multiply, ``gen_gram[2].u_lane.b_i[9]``
to ``u_re.high[24]``, with 31.3 ps at SS in the functional, capture and
MBIST modes. Sign-off's clock figures are a skew of 41.9 ps, a port skew
of 25.1 ps against the limit of 41.65 ps, and a clock slew of 29.1 ps. The
shift configuration (``signoff/dpde_fast_shift.toml``) gave 51.7 mW with
0.55% on VDD and 0.86% on VSS.

The own checks::

    PASS scan_shift: gate scan: 1 runs (GATE PASS scan shift, 16 chains, 2868 shifts)
    PASS bist: gate bist: 1 runs (GATE PASS BIST, a clean run and a fault in each of 14 macros)
    PASS reset: gate reset: 6 runs (GATE PASS reset, every control output known after reset)
    PASS core_skew: skew 42.0 ps (limit 80.0)
    PASS hold_share: hold buffers: 4251 cells, 366.9 um2 of 6684.7 um2 of standard cells, 5.5% (limit 10%)
    PASS slvt_share: Vt mix: L 40237, SL 8878; SLVT 18.1% of cells (limit 32%)
    PASS floorplan: 17 passed, 0 failed
    PASS handoff: 69 lines, views in build/dpde_fast/handoff
    PASS handoff_check: lef pins: 671 pins equal to build/dpde/handoff/dpde.lef
    PASS handoff_check: eight Liberty models within 2 ps of the flat layout, LEF, TAP list, gate scan and BIST
    own checks: PASS

The check ``lef_pins`` (``scripts/check_lef_pins.py``) was seen to fail on
copies of release 1.0's LEF with a pin renamed, moved by 1 nm, put on
another layer or removed, a supply strap removed, another size and an
empty or missing file, and to pass on the LEF against itself.

+------------------------------+----------------+----------------+----------------+
| figure                       | release 1.1    | speed grade,   | speed grade,   |
|                              | (run 07)       | run 08         | run 10         |
+==============================+================+================+================+
| period                       | 943 ps         | 833 ps         | 833 ps         |
+------------------------------+----------------+----------------+----------------+
| setup at SS, sign-off        | +40.8 ps       | +41.3 ps       | +31.3 ps       |
+------------------------------+----------------+----------------+----------------+
| hold at FF, sign-off         | +7.3 ps        | +5.8 ps        | +8.4 ps        |
+------------------------------+----------------+----------------+----------------+
| cells after synthesis        | 39,171         | 39,668         | 39,668         |
+------------------------------+----------------+----------------+----------------+
| standard cell area           | 6,790.5 um2    | 6,759.6 um2    | 6,684.7 um2    |
+------------------------------+----------------+----------------+----------------+
| hold buffers                 | 7.5%           | 6.4%           | 5.5%           |
+------------------------------+----------------+----------------+----------------+
| SLVT share                   | 8.5%           | 18.7%          | 18.1%          |
+------------------------------+----------------+----------------+----------------+
| core skew                    | 50.3 ps        | 34.5 ps        | 42.0 ps        |
+------------------------------+----------------+----------------+----------------+
| power on the workload        | 110.1 mW       | 124.4 mW       | 124.4 mW       |
+------------------------------+----------------+----------------+----------------+
| drop VDD / VSS               | 1.37% / 1.67%  | 1.55% / 1.89%  | 1.55% / 1.89%  |
+------------------------------+----------------+----------------+----------------+
| LEF pins as release 1.0's    | yes            | 639 of 671     | 671 of 671     |
+------------------------------+----------------+----------------+----------------+

Setup at SS fell from run 08's 41.3 ps to 31.3 ps. The fixed scan pins
changed the placement, and the worst path moved from the reflection
multiply to the Gram multiply's partial products, both inside their
lanes. With 31.3 ps of setup slack the speed grade would meet setup at SS
in every mode down to about 833 - 31.3 / 0.97 = 800.7 ps, since the setup
uncertainty is 3% of the period and the worst path's delay does not move
with it. Release 1.1's 40.8 ps gives 943 - 40.8 / 0.97 = 900.9 ps in the
same way.
