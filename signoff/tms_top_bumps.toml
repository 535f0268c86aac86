# Bump source points of tms_top, written by flow/tms_top/bumps.tcl from the grid of 2_floorplan.odb.
# 8 by 3 bumps at a 50 um pitch, pads 20 um wide.
[power]
sources.VDD = [
  ["M9", 26.436, 19.920],
  ["M9", 26.436, 24.920],
  ["M9", 26.436, 29.920],
  ["M9", 26.436, 34.920],
  ["M9", 26.436, 39.920],
  ["M9", 16.436, 19.920],
  ["M9", 16.436, 24.920],
  ["M9", 16.436, 29.920],
  ["M9", 16.436, 34.920],
  ["M9", 16.436, 39.920],
  ["M9", 126.436, 19.920],
  ["M9", 126.436, 24.920],
  ["M9", 126.436, 29.920],
  ["M9", 126.436, 34.920],
  ["M9", 126.436, 39.920],
  ["M9", 116.436, 19.920],
  ["M9", 116.436, 24.920],
  ["M9", 116.436, 29.920],
  ["M9", 116.436, 34.920],
  ["M9", 116.436, 39.920],
  ["M9", 226.436, 19.920],
  ["M9", 226.436, 24.920],
  ["M9", 226.436, 29.920],
  ["M9", 226.436, 34.920],
  ["M9", 226.436, 39.920],
  ["M9", 216.436, 19.920],
  ["M9", 216.436, 24.920],
  ["M9", 216.436, 29.920],
  ["M9", 216.436, 34.920],
  ["M9", 216.436, 39.920],
  ["M9", 326.436, 19.920],
  ["M9", 326.436, 24.920],
  ["M9", 326.436, 29.920],
  ["M9", 326.436, 34.920],
  ["M9", 326.436, 39.920],
  ["M9", 316.436, 19.920],
  ["M9", 316.436, 24.920],
  ["M9", 316.436, 29.920],
  ["M9", 316.436, 34.920],
  ["M9", 316.436, 39.920],
  ["M9", 76.436, 69.920],
  ["M9", 76.436, 74.920],
  ["M9", 76.436, 79.920],
  ["M9", 76.436, 84.920],
  ["M9", 76.436, 89.920],
  ["M9", 66.436, 69.920],
  ["M9", 66.436, 74.920],
  ["M9", 66.436, 79.920],
  ["M9", 66.436, 84.920],
  ["M9", 66.436, 89.920],
  ["M9", 176.436, 69.920],
  ["M9", 176.436, 74.920],
  ["M9", 176.436, 79.920],
  ["M9", 176.436, 84.920],
  ["M9", 176.436, 89.920],
  ["M9", 166.436, 69.920],
  ["M9", 166.436, 74.920],
  ["M9", 166.436, 79.920],
  ["M9", 166.436, 84.920],
  ["M9", 166.436, 89.920],
  ["M9", 276.436, 69.920],
  ["M9", 276.436, 74.920],
  ["M9", 276.436, 79.920],
  ["M9", 276.436, 84.920],
  ["M9", 276.436, 89.920],
  ["M9", 266.436, 69.920],
  ["M9", 266.436, 74.920],
  ["M9", 266.436, 79.920],
  ["M9", 266.436, 84.920],
  ["M9", 266.436, 89.920],
  ["M9", 376.436, 69.920],
  ["M9", 376.436, 74.920],
  ["M9", 376.436, 79.920],
  ["M9", 376.436, 84.920],
  ["M9", 376.436, 89.920],
  ["M9", 366.436, 69.920],
  ["M9", 366.436, 74.920],
  ["M9", 366.436, 79.920],
  ["M9", 366.436, 84.920],
  ["M9", 366.436, 89.920],
  ["M9", 26.436, 119.920],
  ["M9", 26.436, 124.920],
  ["M9", 26.436, 129.920],
  ["M9", 26.436, 134.920],
  ["M9", 26.436, 139.920],
  ["M9", 16.436, 119.920],
  ["M9", 16.436, 124.920],
  ["M9", 16.436, 129.920],
  ["M9", 16.436, 134.920],
  ["M9", 16.436, 139.920],
  ["M9", 126.436, 119.920],
  ["M9", 126.436, 124.920],
  ["M9", 126.436, 129.920],
  ["M9", 126.436, 134.920],
  ["M9", 126.436, 139.920],
  ["M9", 116.436, 119.920],
  ["M9", 116.436, 124.920],
  ["M9", 116.436, 129.920],
  ["M9", 116.436, 134.920],
  ["M9", 116.436, 139.920],
  ["M9", 226.436, 119.920],
  ["M9", 226.436, 124.920],
  ["M9", 226.436, 129.920],
  ["M9", 226.436, 134.920],
  ["M9", 226.436, 139.920],
  ["M9", 216.436, 119.920],
  ["M9", 216.436, 124.920],
  ["M9", 216.436, 129.920],
  ["M9", 216.436, 134.920],
  ["M9", 216.436, 139.920],
  ["M9", 326.436, 119.920],
  ["M9", 326.436, 124.920],
  ["M9", 326.436, 129.920],
  ["M9", 326.436, 134.920],
  ["M9", 326.436, 139.920],
  ["M9", 316.436, 119.920],
  ["M9", 316.436, 124.920],
  ["M9", 316.436, 129.920],
  ["M9", 316.436, 134.920],
  ["M9", 316.436, 139.920],
]
sources.VSS = [
  ["M9", 81.436, 19.920],
  ["M9", 81.436, 24.920],
  ["M9", 81.436, 29.920],
  ["M9", 81.436, 34.920],
  ["M9", 81.436, 39.920],
  ["M9", 71.436, 19.920],
  ["M9", 71.436, 24.920],
  ["M9", 71.436, 29.920],
  ["M9", 71.436, 34.920],
  ["M9", 71.436, 39.920],
  ["M9", 181.436, 19.920],
  ["M9", 181.436, 24.920],
  ["M9", 181.436, 29.920],
  ["M9", 181.436, 34.920],
  ["M9", 181.436, 39.920],
  ["M9", 171.436, 19.920],
  ["M9", 171.436, 24.920],
  ["M9", 171.436, 29.920],
  ["M9", 171.436, 34.920],
  ["M9", 171.436, 39.920],
  ["M9", 281.436, 19.920],
  ["M9", 281.436, 24.920],
  ["M9", 281.436, 29.920],
  ["M9", 281.436, 34.920],
  ["M9", 281.436, 39.920],
  ["M9", 271.436, 19.920],
  ["M9", 271.436, 24.920],
  ["M9", 271.436, 29.920],
  ["M9", 271.436, 34.920],
  ["M9", 271.436, 39.920],
  ["M9", 381.436, 19.920],
  ["M9", 381.436, 24.920],
  ["M9", 381.436, 29.920],
  ["M9", 381.436, 34.920],
  ["M9", 381.436, 39.920],
  ["M9", 371.436, 19.920],
  ["M9", 371.436, 24.920],
  ["M9", 371.436, 29.920],
  ["M9", 371.436, 34.920],
  ["M9", 371.436, 39.920],
  ["M9", 31.436, 69.920],
  ["M9", 31.436, 74.920],
  ["M9", 31.436, 79.920],
  ["M9", 31.436, 84.920],
  ["M9", 31.436, 89.920],
  ["M9", 21.436, 69.920],
  ["M9", 21.436, 74.920],
  ["M9", 21.436, 79.920],
  ["M9", 21.436, 84.920],
  ["M9", 21.436, 89.920],
  ["M9", 131.436, 69.920],
  ["M9", 131.436, 74.920],
  ["M9", 131.436, 79.920],
  ["M9", 131.436, 84.920],
  ["M9", 131.436, 89.920],
  ["M9", 121.436, 69.920],
  ["M9", 121.436, 74.920],
  ["M9", 121.436, 79.920],
  ["M9", 121.436, 84.920],
  ["M9", 121.436, 89.920],
  ["M9", 231.436, 69.920],
  ["M9", 231.436, 74.920],
  ["M9", 231.436, 79.920],
  ["M9", 231.436, 84.920],
  ["M9", 231.436, 89.920],
  ["M9", 221.436, 69.920],
  ["M9", 221.436, 74.920],
  ["M9", 221.436, 79.920],
  ["M9", 221.436, 84.920],
  ["M9", 221.436, 89.920],
  ["M9", 331.436, 69.920],
  ["M9", 331.436, 74.920],
  ["M9", 331.436, 79.920],
  ["M9", 331.436, 84.920],
  ["M9", 331.436, 89.920],
  ["M9", 321.436, 69.920],
  ["M9", 321.436, 74.920],
  ["M9", 321.436, 79.920],
  ["M9", 321.436, 84.920],
  ["M9", 321.436, 89.920],
  ["M9", 81.436, 119.920],
  ["M9", 81.436, 124.920],
  ["M9", 81.436, 129.920],
  ["M9", 81.436, 134.920],
  ["M9", 81.436, 139.920],
  ["M9", 71.436, 119.920],
  ["M9", 71.436, 124.920],
  ["M9", 71.436, 129.920],
  ["M9", 71.436, 134.920],
  ["M9", 71.436, 139.920],
  ["M9", 181.436, 119.920],
  ["M9", 181.436, 124.920],
  ["M9", 181.436, 129.920],
  ["M9", 181.436, 134.920],
  ["M9", 181.436, 139.920],
  ["M9", 171.436, 119.920],
  ["M9", 171.436, 124.920],
  ["M9", 171.436, 129.920],
  ["M9", 171.436, 134.920],
  ["M9", 171.436, 139.920],
  ["M9", 281.436, 119.920],
  ["M9", 281.436, 124.920],
  ["M9", 281.436, 129.920],
  ["M9", 281.436, 134.920],
  ["M9", 281.436, 139.920],
  ["M9", 271.436, 119.920],
  ["M9", 271.436, 124.920],
  ["M9", 271.436, 129.920],
  ["M9", 271.436, 134.920],
  ["M9", 271.436, 139.920],
  ["M9", 381.436, 119.920],
  ["M9", 381.436, 124.920],
  ["M9", 381.436, 129.920],
  ["M9", 381.436, 134.920],
  ["M9", 381.436, 139.920],
  ["M9", 371.436, 119.920],
  ["M9", 371.436, 124.920],
  ["M9", 371.436, 129.920],
  ["M9", 371.436, 134.920],
  ["M9", 371.436, 139.920],
]
