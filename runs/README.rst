====
Runs
====

One line per run that decided something. Setup slack is the worst over the
modes at SS and hold the worst at FF; a dash is a figure the run did not
reach. DRC counts the sign-off deck's markers. Cells and area are the
standard cells of the final layout (of the synthesized netlist for run 01),
macros left out. Those of run 05 were counted on a clean rebuild of
fe6b56e, which has the record's 6,126 hold buffers.

+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| run | commit  | stage       | WNS (ps) | TNS (ns)| hold    | overflow | DRC  | cells, area    | record                         |
|     |         | reached     |          |         | (ps)    |          |      | (um2)          |                                |
+=====+=========+=============+==========+=========+=========+==========+======+================+================================+
| 01  | d735789 | synthesis   | -        | -       | -       | -        | -    | 38,982, 5,192  | ``01_first_synthesis.rst``     |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| -   | d3e14d1 | placement   | -2.8     | -0.005  | -       | -        | -    | 46% start      | this table: the scan output    |
|     |         |             |          |         |         |          |      |                | gates and the flow's false     |
|     |         |             |          |         |         |          |      |                | path took WNS from -100.2      |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 02  | 238263b | GDS         | +53.1    | 0       | +4.5    | 0        | -    | 48,457, 6,610  | ``02_first_route.rst``         |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 03  | 08bd89e | GDS, most   | +38.2    | 0       | +6.7    | 0        | 116  | 51,577, 6,862  | ``03_pin_columns_signoff.rst`` |
|     |         | of sign-off |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 04  | cef2357 | GDS,        | +64.3    | 0       | +6.7    | 0        | 112  | 50,324, 6,756  | ``04_signoff.rst``             |
|     |         | sign-off    |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 05  | fe6b56e | GDS; IR at  | +12.8    | 0       | +9.4    | 0        | 0 at | 50,072, 6,739  | ``05_power_grid.rst``          |
|     |         | 37d8d96,    | (flow)   |         | (flow)  |          | 82a7 |                |                                |
|     |         | DRC at      |          |         |         |          | 206  |                |                                |
|     |         | 82a7206     |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 06  | 0906fa8 | GDS, whole  | +41.6    | 0       | +7.3    | 0        | 0    | 49,958, 6,721  | ``06_signoff.rst``             |
|     |         | sign-off,   |          |         |         |          |      |                |                                |
|     |         | PASS        |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 07  | 2c39a65 | functional  | +40.8    | 0       | +7.3    | 8 edges  | 0    | 50,755, 6,791  | ``07_abort_eco.rst``           |
|     |         | ECO (1.1),  |          |         |         |          |      |                |                                |
|     |         | GDS, whole  |          |         |         |          |      |                |                                |
|     |         | sign-off    |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 08  | 0f15c72 | speed grade | +41.3    | 0       | +5.8    | 0        | 0    | 50,383, 6,760  | ``08_speed_grade_first.rst``   |
|     |         | at 833 ps,  |          |         |         |          |      |                |                                |
|     |         | GDS,        |          |         |         |          |      |                |                                |
|     |         | sign-off to |          |         |         |          |      |                |                                |
|     |         | DRC         |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 09  | eac2017 | two trials, | +44.5    | 0       | +5.9    | 0        | -    | 48,437, 6,625  | ``09_chains_and_pins.rst``     |
|     |         | GDS, no     | (flow)   |         | (flow)  |          |      | (first trial)  |                                |
|     |         | sign-off    |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 10  | 6cd7246 | speed       | +31.3    | 0       | +8.4    | 0        | 0    | 49,115, 6,685  | ``10_speed_grade_signoff.rst`` |
|     |         | grade, GDS, |          |         |         |          |      |                |                                |
|     |         | whole       |          |         |         |          |      |                |                                |
|     |         | sign-off,   |          |         |         |          |      |                |                                |
|     |         | PASS        |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 11  | 2fe0302 | release run | +31.3    | 0       | +8.4    | 0        | 0    | 49,115, 6,685  | ``11_release_run.rst``         |
|     |         | of three    | (1.2)    |         | (1.2)   |          |      | (1.2)          |                                |
|     |         | layouts;    |          |         |         |          |      |                |                                |
|     |         | 1.0 and 1.2 |          |         |         |          |      |                |                                |
|     |         | PASS, 1.1   |          |         |         |          |      |                |                                |
|     |         | gatesim     |          |         |         |          |      |                |                                |
|     |         | time-out    |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 12  | e769b97 | release run | +31.3    | 0       | +8.4    | 0        | 0    | 49,115, 6,685  | ``12_release_run.rst``         |
|     |         | of three    | (1.2)    |         | (1.2)   |          |      | (1.2)          |                                |
|     |         | layouts,    |          |         |         |          |      |                |                                |
|     |         | all PASS    |          |         |         |          |      |                |                                |
|     |         | with        |          |         |         |          |      |                |                                |
|     |         | --release   |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 13  | 62b3c40 | spare cells | +61.7    | 0       | +8.0    | 0        | 0    | 49,509, 6,710  | ``13_spare_layouts.rst``       |
|     |         | (1.3),      |          |         |         |          |      |                |                                |
|     |         | GDS, whole  |          |         |         |          |      |                |                                |
|     |         | sign-off    |          |         |         |          |      |                |                                |
|     |         | but record  |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 14  | 734215d | GDS, most   | -        | -       | -       | 0        | 0    | -              | ``13_spare_layouts.rst``       |
|     |         | of sign-off |          |         |         |          |      |                |                                |
|     |         | (stopped),  |          |         |         |          |      |                |                                |
|     |         | review      |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 15  | df33936 | GDS; spare  | +47.0    | -       | +8.0    | 0        | -    | -              | ``13_spare_layouts.rst``       |
|     |         | check       | (flow)   |         | (flow)  |          |      |                |                                |
|     |         | failed      |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 16  | dba1507 | spare cells | +38.5    | 0       | +5.9    | 0        | 0    | 48,926, 6,638  | ``13_spare_layouts.rst``       |
|     |         | (1.3), GDS, |          |         |         |          |      |                |                                |
|     |         | whole       |          |         |         |          |      |                |                                |
|     |         | sign-off,   |          |         |         |          |      |                |                                |
|     |         | PASS        |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 17  | 1bbc103 | metal-only  | -        | -       | -       | -        | -    | 48,926, 6,638  | ``13_spare_layouts.rst``       |
|     |         | trial on    |          |         |         |          |      | (no cell       |                                |
|     |         | run 16,     |          |         |         |          |      | changed)       |                                |
|     |         | frozen PASS |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 18  | 40e8d32 | release run | +38.5    | 0       | +5.9    | 0        | 0    | 48,926, 6,638  | ``18_four_levels.rst``         |
|     |         | of four     | (1.3)    |         | (1.3)   |          |      | (1.3)          |                                |
|     |         | layouts     |          |         |         |          |      |                |                                |
|     |         | side by     |          |         |         |          |      |                |                                |
|     |         | side, all   |          |         |         |          |      |                |                                |
|     |         | PASS, 107   |          |         |         |          |      |                |                                |
|     |         | min (a      |          |         |         |          |      |                |                                |
|     |         | measurement)|          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 19  | ceb8e12 | release run | +38.5    | 0       | +5.9    | 0        | 0    | 48,926, 6,638  | ``19_release_run.rst``         |
|     |         | of release  | (1.3)    |         | (1.3)   |          |      | (1.3)          |                                |
|     |         | 1.3, four   |          |         |         |          |      |                |                                |
|     |         | layouts,    |          |         |         |          |      |                |                                |
|     |         | all PASS,   |          |         |         |          |      |                |                                |
|     |         | 99 min      |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 20  | 118aece | metal-only  | +38.5    | 0       | +5.9    | 0        | 0    | 48,926, 6,638  | ``20_metal_trial_signoff.rst`` |
|     |         | trial under |          |         |         |          |      | (no cell       |                                |
|     |         | every       |          |         |         |          |      | changed)       |                                |
|     |         | check: 30   |          |         |         |          |      |                |                                |
|     |         | passed,     |          |         |         |          |      |                |                                |
|     |         | record had  |          |         |         |          |      |                |                                |
|     |         | no row      |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 21  | 0a75121 | the same    | +38.5    | 0       | +5.9    | 0        | 0    | 48,926, 6,638  | ``20_metal_trial_signoff.rst`` |
|     |         | with        |          |         |         |          |      | (no cell       |                                |
|     |         | ``--record``|          |         |         |          |      | changed)       |                                |
|     |         | SIGNOFF     |          |         |         |          |      |                |                                |
|     |         | PASS        |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 22  | 8d47f03 | timing      | +38.5    | 0       | -       | -        | -    | 48,926, 6,638  | ``22_timer_split.rst``         |
|     |         | comparison  | (sign-   |         |         |          |      | (1.3)          |                                |
|     |         | on release  | off),    |         |         |          |      |                |                                |
|     |         | 1.3         | +12.8    |         |         |          |      |                |                                |
|     |         |             | (flow)   |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 23  | 4ae5e90 | make        | +38.5    | 0       | +5.9    | 0        | 0    | 48,926, 6,638  | ``23_five_levels.rst``         |
|     |         | signoff of  | (1.0 to  |         | (1.3)   |          |      | (1.3 and 1.4)  |                                |
|     |         | five levels | 1.3)     |         |         |          |      |                |                                |
|     |         | from a      |          |         |         |          |      |                |                                |
|     |         | clean       |          |         |         |          |      |                |                                |
|     |         | clone;      |          |         |         |          |      |                |                                |
|     |         | 1.0 to 1.3  |          |         |         |          |      |                |                                |
|     |         | PASS, 1.4's |          |         |         |          |      |                |                                |
|     |         | fourth      |          |         |         |          |      |                |                                |
|     |         | patch       |          |         |         |          |      |                |                                |
|     |         | failed slew |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 24  | 8572249 | release     | +22.7    | 0       | +6.0    | 0        | 0    | 48,926, 6,638  | ``23_five_levels.rst``         |
|     |         | 1.4 alone,  |          |         |         |          |      | (no cell       |                                |
|     |         | SIGNOFF     |          |         |         |          |      | changed, 53    |                                |
|     |         | PASS, 30    |          |         |         |          |      | spares in use) |                                |
|     |         | passed      |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 25  | 1303c79 | release     | +53.4    | 0       | +5.8    | 0        | 0    | 49,415, 6,670  | ``25_bist_repair.rst``         |
|     |         | 1.4 laid    |          |         |         |          |      |                |                                |
|     |         | out anew;   |          |         |         |          |      |                |                                |
|     |         | sign-off    |          |         |         |          |      |                |                                |
|     |         | failed      |          |         |         |          |      |                |                                |
|     |         | record,     |          |         |         |          |      |                |                                |
|     |         | gate BIST   |          |         |         |          |      |                |                                |
|     |         | unknown     |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 26  | 3c874bc | release     | +39.7    | 0       | +7.6    | 0        | -    | 49,820, 6,734  | ``25_bist_repair.rst``         |
|     |         | 1.4's       |          |         |         |          |      |                |                                |
|     |         | figures     |          |         |         |          |      |                |                                |
|     |         | recorded    |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 27  | 8baf3b8 | release     | +39.7    | 0       | +7.6    | 0        | 0    | 49,820, 6,734  | ``25_bist_repair.rst``         |
|     |         | run of      |          |         |         |          |      |                |                                |
|     |         | release     |          |         |         |          |      |                |                                |
|     |         | 1.4,        |          |         |         |          |      |                |                                |
|     |         | SIGNOFF     |          |         |         |          |      |                |                                |
|     |         | PASS with   |          |         |         |          |      |                |                                |
|     |         | --release   |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 28  | b0f5958 | figure      | +30.5    | 0       | +0.1    | 0        | -    | 49,261, 6,676  | ``28_request_repair.rst``      |
|     |         | checks of   | (1.2)    |         | (1.2)   |          |      | (1.2)          |                                |
|     |         | releases    |          |         |         |          |      |                |                                |
|     |         | 1.0 to 1.3  |          |         |         |          |      |                |                                |
|     |         | repaired,   |          |         |         |          |      |                |                                |
|     |         | recorded;   |          |         |         |          |      |                |                                |
|     |         | the speed   |          |         |         |          |      |                |                                |
|     |         | grade's     |          |         |         |          |      |                |                                |
|     |         | drop failed |          |         |         |          |      |                |                                |
|     |         | until its   |          |         |         |          |      |                |                                |
|     |         | macro       |          |         |         |          |      |                |                                |
|     |         | straps      |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 29  | 554b099 | release run | +30.5    | 0       | +0.1    | 0        | 0    | 49,261, 6,676  | ``28_request_repair.rst``      |
|     |         | of five     | (1.2)    |         | (1.2)   |          |      | (1.2)          |                                |
|     |         | levels,     |          |         |         |          |      |                |                                |
|     |         | 137 min:    |          |         |         |          |      |                |                                |
|     |         | all SIGNOFF |          |         |         |          |      |                |                                |
|     |         | PASS; the   |          |         |         |          |      |                |                                |
|     |         | speed       |          |         |         |          |      |                |                                |
|     |         | grade's LEF |          |         |         |          |      |                |                                |
|     |         | not equal   |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 30  | 687cffb | figure      | +32.2    | 0       | +9.6    | 0        | -    | 48,792, 6,640  | ``30_edge_grid.rst``           |
|     |         | checks of   | (1.2)    |         | (1.2)   |          |      | (1.2)          |                                |
|     |         | the speed   |          |         |         |          |      |                |                                |
|     |         | grade with  |          |         |         |          |      |                |                                |
|     |         | PA0 and PA7 |          |         |         |          |      |                |                                |
|     |         | on 2.16 um  |          |         |         |          |      |                |                                |
|     |         | straps,     |          |         |         |          |      |                |                                |
|     |         | recorded;   |          |         |         |          |      |                |                                |
|     |         | its LEF     |          |         |         |          |      |                |                                |
|     |         | equal to    |          |         |         |          |      |                |                                |
|     |         | release     |          |         |         |          |      |                |                                |
|     |         | 1.0's       |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 31  | 2a7df64 | release run | +32.2    | 0       | +5.9    | 0        | 0    | 48,792, 6,640  | ``30_edge_grid.rst``           |
|     |         | of five     | (1.2)    |         | (1.3)   |          |      | (1.2)          |                                |
|     |         | levels, 154 |          |         |         |          |      |                |                                |
|     |         | min: all    |          |         |         |          |      |                |                                |
|     |         | SIGNOFF     |          |         |         |          |      |                |                                |
|     |         | PASS, every |          |         |         |          |      |                |                                |
|     |         | own check   |          |         |         |          |      |                |                                |
|     |         | passed      |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
| 32  | c94bbe7 | release run | +32.2    | 0       | +5.9    | 0        | 0    | 48,792, 6,640  | ``32_reset_copy.rst``          |
|     |         | of five     | (1.2)    |         | (1.3)   |          |      | (1.2)          |                                |
|     |         | levels with |          |         |         |          |      |                |                                |
|     |         | the bench   |          |         |         |          |      |                |                                |
|     |         | part        |          |         |         |          |      |                |                                |
|     |         | reset_copy, |          |         |         |          |      |                |                                |
|     |         | 130 min:    |          |         |         |          |      |                |                                |
|     |         | all SIGNOFF |          |         |         |          |      |                |                                |
|     |         | PASS, DEFs  |          |         |         |          |      |                |                                |
|     |         | run 31's    |          |         |         |          |      |                |                                |
+-----+---------+-------------+----------+---------+---------+----------+------+----------------+--------------------------------+
