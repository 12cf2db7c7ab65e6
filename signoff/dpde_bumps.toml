# IR sources under the supply bumps, written by scripts/power_bumps.py from the layout's M9 straps
# die 216.000 x 135.000 um; regenerate with make bumps after the outline or grid changes
[power.sources]
VDD = [["M9", 30.080, 19.000], ["M9", 30.080, 22.000], ["M9", 30.080, 25.000], ["M9", 30.080, 28.000], ["M9", 30.080, 31.000], ["M9", 24.080, 19.000], ["M9", 24.080, 22.000], ["M9", 24.080, 25.000], ["M9", 24.080, 28.000], ["M9", 24.080, 31.000], ["M9", 18.080, 19.000], ["M9", 18.080, 22.000], ["M9", 18.080, 25.000], ["M9", 18.080, 28.000], ["M9", 18.080, 31.000], ["M9", 30.080, 69.000], ["M9", 30.080, 72.000], ["M9", 30.080, 75.000], ["M9", 30.080, 78.000], ["M9", 30.080, 81.000], ["M9", 24.080, 69.000], ["M9", 24.080, 72.000], ["M9", 24.080, 75.000], ["M9", 24.080, 78.000], ["M9", 24.080, 81.000], ["M9", 18.080, 69.000], ["M9", 18.080, 72.000], ["M9", 18.080, 75.000], ["M9", 18.080, 78.000], ["M9", 18.080, 81.000], ["M9", 30.080, 119.000], ["M9", 30.080, 122.000], ["M9", 30.080, 125.000], ["M9", 30.080, 128.000], ["M9", 30.080, 131.000], ["M9", 24.080, 119.000], ["M9", 24.080, 122.000], ["M9", 24.080, 125.000], ["M9", 24.080, 128.000], ["M9", 24.080, 131.000], ["M9", 18.080, 119.000], ["M9", 18.080, 122.000], ["M9", 18.080, 125.000], ["M9", 18.080, 128.000], ["M9", 18.080, 131.000], ["M9", 78.080, 19.000], ["M9", 78.080, 22.000], ["M9", 78.080, 25.000], ["M9", 78.080, 28.000], ["M9", 78.080, 31.000], ["M9", 72.080, 19.000], ["M9", 72.080, 22.000], ["M9", 72.080, 25.000], ["M9", 72.080, 28.000], ["M9", 72.080, 31.000], ["M9", 78.080, 69.000], ["M9", 78.080, 72.000], ["M9", 78.080, 75.000], ["M9", 78.080, 78.000], ["M9", 78.080, 81.000], ["M9", 72.080, 69.000], ["M9", 72.080, 72.000], ["M9", 72.080, 75.000], ["M9", 72.080, 78.000], ["M9", 72.080, 81.000], ["M9", 78.080, 119.000], ["M9", 78.080, 122.000], ["M9", 78.080, 125.000], ["M9", 78.080, 128.000], ["M9", 78.080, 131.000], ["M9", 72.080, 119.000], ["M9", 72.080, 122.000], ["M9", 72.080, 125.000], ["M9", 72.080, 128.000], ["M9", 72.080, 131.000], ["M9", 132.080, 19.000], ["M9", 132.080, 22.000], ["M9", 132.080, 25.000], ["M9", 132.080, 28.000], ["M9", 132.080, 31.000], ["M9", 126.080, 19.000], ["M9", 126.080, 22.000], ["M9", 126.080, 25.000], ["M9", 126.080, 28.000], ["M9", 126.080, 31.000], ["M9", 120.080, 19.000], ["M9", 120.080, 22.000], ["M9", 120.080, 25.000], ["M9", 120.080, 28.000], ["M9", 120.080, 31.000], ["M9", 132.080, 69.000], ["M9", 132.080, 72.000], ["M9", 132.080, 75.000], ["M9", 132.080, 78.000], ["M9", 132.080, 81.000], ["M9", 126.080, 69.000], ["M9", 126.080, 72.000], ["M9", 126.080, 75.000], ["M9", 126.080, 78.000], ["M9", 126.080, 81.000], ["M9", 120.080, 69.000], ["M9", 120.080, 72.000], ["M9", 120.080, 75.000], ["M9", 120.080, 78.000], ["M9", 120.080, 81.000], ["M9", 132.080, 119.000], ["M9", 132.080, 122.000], ["M9", 132.080, 125.000], ["M9", 132.080, 128.000], ["M9", 132.080, 131.000], ["M9", 126.080, 119.000], ["M9", 126.080, 122.000], ["M9", 126.080, 125.000], ["M9", 126.080, 128.000], ["M9", 126.080, 131.000], ["M9", 120.080, 119.000], ["M9", 120.080, 122.000], ["M9", 120.080, 125.000], ["M9", 120.080, 128.000], ["M9", 120.080, 131.000], ["M9", 180.080, 19.000], ["M9", 180.080, 22.000], ["M9", 180.080, 25.000], ["M9", 180.080, 28.000], ["M9", 180.080, 31.000], ["M9", 174.080, 19.000], ["M9", 174.080, 22.000], ["M9", 174.080, 25.000], ["M9", 174.080, 28.000], ["M9", 174.080, 31.000], ["M9", 168.080, 19.000], ["M9", 168.080, 22.000], ["M9", 168.080, 25.000], ["M9", 168.080, 28.000], ["M9", 168.080, 31.000], ["M9", 180.080, 69.000], ["M9", 180.080, 72.000], ["M9", 180.080, 75.000], ["M9", 180.080, 78.000], ["M9", 180.080, 81.000], ["M9", 174.080, 69.000], ["M9", 174.080, 72.000], ["M9", 174.080, 75.000], ["M9", 174.080, 78.000], ["M9", 174.080, 81.000], ["M9", 168.080, 69.000], ["M9", 168.080, 72.000], ["M9", 168.080, 75.000], ["M9", 168.080, 78.000], ["M9", 168.080, 81.000], ["M9", 180.080, 119.000], ["M9", 180.080, 122.000], ["M9", 180.080, 125.000], ["M9", 180.080, 128.000], ["M9", 180.080, 131.000], ["M9", 174.080, 119.000], ["M9", 174.080, 122.000], ["M9", 174.080, 125.000], ["M9", 174.080, 128.000], ["M9", 174.080, 131.000], ["M9", 168.080, 119.000], ["M9", 168.080, 122.000], ["M9", 168.080, 125.000], ["M9", 168.080, 128.000], ["M9", 168.080, 131.000]]
VSS = [["M9", 57.080, 44.000], ["M9", 57.080, 47.000], ["M9", 57.080, 50.000], ["M9", 57.080, 53.000], ["M9", 57.080, 56.000], ["M9", 51.080, 44.000], ["M9", 51.080, 47.000], ["M9", 51.080, 50.000], ["M9", 51.080, 53.000], ["M9", 51.080, 56.000], ["M9", 45.080, 44.000], ["M9", 45.080, 47.000], ["M9", 45.080, 50.000], ["M9", 45.080, 53.000], ["M9", 45.080, 56.000], ["M9", 57.080, 94.000], ["M9", 57.080, 97.000], ["M9", 57.080, 100.000], ["M9", 57.080, 103.000], ["M9", 57.080, 106.000], ["M9", 51.080, 94.000], ["M9", 51.080, 97.000], ["M9", 51.080, 100.000], ["M9", 51.080, 103.000], ["M9", 51.080, 106.000], ["M9", 45.080, 94.000], ["M9", 45.080, 97.000], ["M9", 45.080, 100.000], ["M9", 45.080, 103.000], ["M9", 45.080, 106.000], ["M9", 105.080, 44.000], ["M9", 105.080, 47.000], ["M9", 105.080, 50.000], ["M9", 105.080, 53.000], ["M9", 105.080, 56.000], ["M9", 99.080, 44.000], ["M9", 99.080, 47.000], ["M9", 99.080, 50.000], ["M9", 99.080, 53.000], ["M9", 99.080, 56.000], ["M9", 93.080, 44.000], ["M9", 93.080, 47.000], ["M9", 93.080, 50.000], ["M9", 93.080, 53.000], ["M9", 93.080, 56.000], ["M9", 105.080, 94.000], ["M9", 105.080, 97.000], ["M9", 105.080, 100.000], ["M9", 105.080, 103.000], ["M9", 105.080, 106.000], ["M9", 99.080, 94.000], ["M9", 99.080, 97.000], ["M9", 99.080, 100.000], ["M9", 99.080, 103.000], ["M9", 99.080, 106.000], ["M9", 93.080, 94.000], ["M9", 93.080, 97.000], ["M9", 93.080, 100.000], ["M9", 93.080, 103.000], ["M9", 93.080, 106.000], ["M9", 153.080, 44.000], ["M9", 153.080, 47.000], ["M9", 153.080, 50.000], ["M9", 153.080, 53.000], ["M9", 153.080, 56.000], ["M9", 147.080, 44.000], ["M9", 147.080, 47.000], ["M9", 147.080, 50.000], ["M9", 147.080, 53.000], ["M9", 147.080, 56.000], ["M9", 153.080, 94.000], ["M9", 153.080, 97.000], ["M9", 153.080, 100.000], ["M9", 153.080, 103.000], ["M9", 153.080, 106.000], ["M9", 147.080, 94.000], ["M9", 147.080, 97.000], ["M9", 147.080, 100.000], ["M9", 147.080, 103.000], ["M9", 147.080, 106.000], ["M9", 207.080, 44.000], ["M9", 207.080, 47.000], ["M9", 207.080, 50.000], ["M9", 207.080, 53.000], ["M9", 207.080, 56.000], ["M9", 201.080, 44.000], ["M9", 201.080, 47.000], ["M9", 201.080, 50.000], ["M9", 201.080, 53.000], ["M9", 201.080, 56.000], ["M9", 195.080, 44.000], ["M9", 195.080, 47.000], ["M9", 195.080, 50.000], ["M9", 195.080, 53.000], ["M9", 195.080, 56.000], ["M9", 207.080, 94.000], ["M9", 207.080, 97.000], ["M9", 207.080, 100.000], ["M9", 207.080, 103.000], ["M9", 207.080, 106.000], ["M9", 201.080, 94.000], ["M9", 201.080, 97.000], ["M9", 201.080, 100.000], ["M9", 201.080, 103.000], ["M9", 201.080, 106.000], ["M9", 195.080, 94.000], ["M9", 195.080, 97.000], ["M9", 195.080, 100.000], ["M9", 195.080, 103.000], ["M9", 195.080, 106.000]]
