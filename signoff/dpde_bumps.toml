# IR sources under the supply bumps, written by scripts/power_bumps.py from the layout's M9 straps
# die 216.000 x 135.000 um; regenerate with make bumps after the outline or grid changes
# VDD bumps (um): (25, 25), (25, 125), (75, 75), (125, 25), (125, 125), (175, 75)
# VSS bumps (um): (25, 75), (75, 25), (75, 125), (125, 75), (175, 25), (175, 125)
[power.sources]
VDD = [["M9", 30.080, 19.000], ["M9", 30.080, 22.000], ["M9", 30.080, 25.000], ["M9", 30.080, 28.000], ["M9", 30.080, 31.000], ["M9", 24.080, 19.000], ["M9", 24.080, 22.000], ["M9", 24.080, 25.000], ["M9", 24.080, 28.000], ["M9", 24.080, 31.000], ["M9", 18.080, 19.000], ["M9", 18.080, 22.000], ["M9", 18.080, 25.000], ["M9", 18.080, 28.000], ["M9", 18.080, 31.000], ["M9", 30.080, 119.000], ["M9", 30.080, 122.000], ["M9", 30.080, 125.000], ["M9", 30.080, 128.000], ["M9", 30.080, 131.000], ["M9", 24.080, 119.000], ["M9", 24.080, 122.000], ["M9", 24.080, 125.000], ["M9", 24.080, 128.000], ["M9", 24.080, 131.000], ["M9", 18.080, 119.000], ["M9", 18.080, 122.000], ["M9", 18.080, 125.000], ["M9", 18.080, 128.000], ["M9", 18.080, 131.000], ["M9", 78.080, 69.000], ["M9", 78.080, 72.000], ["M9", 78.080, 75.000], ["M9", 78.080, 78.000], ["M9", 78.080, 81.000], ["M9", 72.080, 69.000], ["M9", 72.080, 72.000], ["M9", 72.080, 75.000], ["M9", 72.080, 78.000], ["M9", 72.080, 81.000], ["M9", 132.080, 19.000], ["M9", 132.080, 22.000], ["M9", 132.080, 25.000], ["M9", 132.080, 28.000], ["M9", 132.080, 31.000], ["M9", 126.080, 19.000], ["M9", 126.080, 22.000], ["M9", 126.080, 25.000], ["M9", 126.080, 28.000], ["M9", 126.080, 31.000], ["M9", 120.080, 19.000], ["M9", 120.080, 22.000], ["M9", 120.080, 25.000], ["M9", 120.080, 28.000], ["M9", 120.080, 31.000], ["M9", 132.080, 119.000], ["M9", 132.080, 122.000], ["M9", 132.080, 125.000], ["M9", 132.080, 128.000], ["M9", 132.080, 131.000], ["M9", 126.080, 119.000], ["M9", 126.080, 122.000], ["M9", 126.080, 125.000], ["M9", 126.080, 128.000], ["M9", 126.080, 131.000], ["M9", 120.080, 119.000], ["M9", 120.080, 122.000], ["M9", 120.080, 125.000], ["M9", 120.080, 128.000], ["M9", 120.080, 131.000], ["M9", 180.080, 69.000], ["M9", 180.080, 72.000], ["M9", 180.080, 75.000], ["M9", 180.080, 78.000], ["M9", 180.080, 81.000], ["M9", 174.080, 69.000], ["M9", 174.080, 72.000], ["M9", 174.080, 75.000], ["M9", 174.080, 78.000], ["M9", 174.080, 81.000], ["M9", 168.080, 69.000], ["M9", 168.080, 72.000], ["M9", 168.080, 75.000], ["M9", 168.080, 78.000], ["M9", 168.080, 81.000]]
VSS = [["M9", 27.080, 69.000], ["M9", 27.080, 72.000], ["M9", 27.080, 75.000], ["M9", 27.080, 78.000], ["M9", 27.080, 81.000], ["M9", 21.080, 69.000], ["M9", 21.080, 72.000], ["M9", 21.080, 75.000], ["M9", 21.080, 78.000], ["M9", 21.080, 81.000], ["M9", 81.080, 19.000], ["M9", 81.080, 22.000], ["M9", 81.080, 25.000], ["M9", 81.080, 28.000], ["M9", 81.080, 31.000], ["M9", 75.080, 19.000], ["M9", 75.080, 22.000], ["M9", 75.080, 25.000], ["M9", 75.080, 28.000], ["M9", 75.080, 31.000], ["M9", 69.080, 19.000], ["M9", 69.080, 22.000], ["M9", 69.080, 25.000], ["M9", 69.080, 28.000], ["M9", 69.080, 31.000], ["M9", 81.080, 119.000], ["M9", 81.080, 122.000], ["M9", 81.080, 125.000], ["M9", 81.080, 128.000], ["M9", 81.080, 131.000], ["M9", 75.080, 119.000], ["M9", 75.080, 122.000], ["M9", 75.080, 125.000], ["M9", 75.080, 128.000], ["M9", 75.080, 131.000], ["M9", 69.080, 119.000], ["M9", 69.080, 122.000], ["M9", 69.080, 125.000], ["M9", 69.080, 128.000], ["M9", 69.080, 131.000], ["M9", 129.080, 69.000], ["M9", 129.080, 72.000], ["M9", 129.080, 75.000], ["M9", 129.080, 78.000], ["M9", 129.080, 81.000], ["M9", 123.080, 69.000], ["M9", 123.080, 72.000], ["M9", 123.080, 75.000], ["M9", 123.080, 78.000], ["M9", 123.080, 81.000], ["M9", 117.080, 69.000], ["M9", 117.080, 72.000], ["M9", 117.080, 75.000], ["M9", 117.080, 78.000], ["M9", 117.080, 81.000], ["M9", 177.080, 19.000], ["M9", 177.080, 22.000], ["M9", 177.080, 25.000], ["M9", 177.080, 28.000], ["M9", 177.080, 31.000], ["M9", 171.080, 19.000], ["M9", 171.080, 22.000], ["M9", 171.080, 25.000], ["M9", 171.080, 28.000], ["M9", 171.080, 31.000], ["M9", 177.080, 119.000], ["M9", 177.080, 122.000], ["M9", 177.080, 125.000], ["M9", 177.080, 128.000], ["M9", 177.080, 131.000], ["M9", 171.080, 119.000], ["M9", 171.080, 122.000], ["M9", 171.080, 125.000], ["M9", 171.080, 128.000], ["M9", 171.080, 131.000]]
