====
Runs
====

One line per run that decided something. Slack and hold are at SS unless
stated; a dash is a figure the run did not reach.

+-----+------------+-------------------+----------+---------+---------+----------+-----+---------------+----------------------------+
| run | commit     | stage reached     | WNS (ps) | TNS (ns)| hold    | overflow | DRC | area (um2)    | record                     |
+=====+============+===================+==========+=========+=========+==========+=====+===============+============================+
| 01  | d735789    | synthesis         | -        | -       | -       | -        | -   | 5,192 cells   | ``01_first_synthesis.rst`` |
+-----+------------+-------------------+----------+---------+---------+----------+-----+---------------+----------------------------+
