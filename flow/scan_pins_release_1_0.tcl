# scan pins of release 1.0 on the north edge (x of the pin's centre,
# um), written by scripts/scan_pin_table.py from its final DEF
set scan_pin_x [dict create \
  scan_in\[0\] 17.004 \
  scan_out\[0\] 20.076 \
  scan_in\[1\] 22.764 \
  scan_out\[1\] 25.548 \
  scan_in\[2\] 28.764 \
  scan_out\[2\] 32.556 \
  scan_in\[3\] 37.356 \
  scan_out\[3\] 43.500 \
  scan_in\[4\] 49.260 \
  scan_out\[4\] 54.108 \
  scan_in\[5\] 60.348 \
  scan_out\[5\] 67.788 \
  scan_in\[6\] 76.380 \
  scan_out\[6\] 85.980 \
  scan_in\[7\] 96.300 \
  scan_out\[7\] 107.244 \
  scan_in\[8\] 115.980 \
  scan_out\[8\] 122.364 \
  scan_in\[9\] 129.276 \
  scan_out\[9\] 136.716 \
  scan_in\[10\] 142.956 \
  scan_out\[10\] 147.948 \
  scan_in\[11\] 153.516 \
  scan_out\[11\] 159.564 \
  scan_in\[12\] 164.748 \
  scan_out\[12\] 168.924 \
  scan_in\[13\] 172.860 \
  scan_out\[13\] 176.556 \
  scan_in\[14\] 181.116 \
  scan_out\[14\] 186.636 \
  scan_in\[15\] 193.260 \
  scan_out\[15\] 200.940 \
]
