# IR sources under the supply bumps, written by scripts/power_bumps.py from the layout's M9 straps
# die 216.000 x 135.000 um; regenerate with make bumps after the outline or grid changes
[power.sources]
VDD = [["M9", 21.830, 25.000], ["M9", 21.830, 75.000], ["M9", 21.830, 125.000], ["M9", 71.830, 25.000], ["M9", 71.830, 75.000], ["M9", 71.830, 125.000], ["M9", 121.830, 25.000], ["M9", 121.830, 75.000], ["M9", 121.830, 125.000], ["M9", 171.830, 25.000], ["M9", 171.830, 75.000], ["M9", 171.830, 125.000]]
VSS = [["M9", 53.080, 50.000], ["M9", 53.080, 100.000], ["M9", 103.080, 50.000], ["M9", 103.080, 100.000], ["M9", 153.080, 50.000], ["M9", 153.080, 100.000], ["M9", 203.080, 50.000], ["M9", 203.080, 100.000]]
