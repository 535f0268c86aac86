# Bump source points of tms_top, written by flow/tms_top/bumps.tcl from the grid of 2_floorplan.odb.
# 8 by 4 bumps at a 50 um pitch, pads 20 um wide.
[power]
sources.VDD = [
  ["M9", 32.440, 5.590],
  ["M9", 32.440, 10.590],
  ["M9", 32.440, 15.590],
  ["M9", 32.440, 20.590],
  ["M9", 26.440, 5.590],
  ["M9", 26.440, 10.590],
  ["M9", 26.440, 15.590],
  ["M9", 26.440, 20.590],
  ["M9", 20.440, 5.590],
  ["M9", 20.440, 10.590],
  ["M9", 20.440, 15.590],
  ["M9", 20.440, 20.590],
  ["M9", 14.440, 5.590],
  ["M9", 14.440, 10.590],
  ["M9", 14.440, 15.590],
  ["M9", 14.440, 20.590],
  ["M9", 128.440, 5.590],
  ["M9", 128.440, 10.590],
  ["M9", 128.440, 15.590],
  ["M9", 128.440, 20.590],
  ["M9", 122.440, 5.590],
  ["M9", 122.440, 10.590],
  ["M9", 122.440, 15.590],
  ["M9", 122.440, 20.590],
  ["M9", 116.440, 5.590],
  ["M9", 116.440, 10.590],
  ["M9", 116.440, 15.590],
  ["M9", 116.440, 20.590],
  ["M9", 230.440, 5.590],
  ["M9", 230.440, 10.590],
  ["M9", 230.440, 15.590],
  ["M9", 230.440, 20.590],
  ["M9", 224.440, 5.590],
  ["M9", 224.440, 10.590],
  ["M9", 224.440, 15.590],
  ["M9", 224.440, 20.590],
  ["M9", 218.440, 5.590],
  ["M9", 218.440, 10.590],
  ["M9", 218.440, 15.590],
  ["M9", 218.440, 20.590],
  ["M9", 332.440, 5.590],
  ["M9", 332.440, 10.590],
  ["M9", 332.440, 15.590],
  ["M9", 332.440, 20.590],
  ["M9", 326.440, 5.590],
  ["M9", 326.440, 10.590],
  ["M9", 326.440, 15.590],
  ["M9", 326.440, 20.590],
  ["M9", 320.440, 5.590],
  ["M9", 320.440, 10.590],
  ["M9", 320.440, 15.590],
  ["M9", 320.440, 20.590],
  ["M9", 314.440, 5.590],
  ["M9", 314.440, 10.590],
  ["M9", 314.440, 15.590],
  ["M9", 314.440, 20.590],
  ["M9", 80.440, 50.590],
  ["M9", 80.440, 55.590],
  ["M9", 80.440, 60.590],
  ["M9", 80.440, 65.590],
  ["M9", 80.440, 70.590],
  ["M9", 74.440, 50.590],
  ["M9", 74.440, 55.590],
  ["M9", 74.440, 60.590],
  ["M9", 74.440, 65.590],
  ["M9", 74.440, 70.590],
  ["M9", 68.440, 50.590],
  ["M9", 68.440, 55.590],
  ["M9", 68.440, 60.590],
  ["M9", 68.440, 65.590],
  ["M9", 68.440, 70.590],
  ["M9", 182.440, 50.590],
  ["M9", 182.440, 55.590],
  ["M9", 182.440, 60.590],
  ["M9", 182.440, 65.590],
  ["M9", 182.440, 70.590],
  ["M9", 176.440, 50.590],
  ["M9", 176.440, 55.590],
  ["M9", 176.440, 60.590],
  ["M9", 176.440, 65.590],
  ["M9", 176.440, 70.590],
  ["M9", 170.440, 50.590],
  ["M9", 170.440, 55.590],
  ["M9", 170.440, 60.590],
  ["M9", 170.440, 65.590],
  ["M9", 170.440, 70.590],
  ["M9", 164.440, 50.590],
  ["M9", 164.440, 55.590],
  ["M9", 164.440, 60.590],
  ["M9", 164.440, 65.590],
  ["M9", 164.440, 70.590],
  ["M9", 278.440, 50.590],
  ["M9", 278.440, 55.590],
  ["M9", 278.440, 60.590],
  ["M9", 278.440, 65.590],
  ["M9", 278.440, 70.590],
  ["M9", 272.440, 50.590],
  ["M9", 272.440, 55.590],
  ["M9", 272.440, 60.590],
  ["M9", 272.440, 65.590],
  ["M9", 272.440, 70.590],
  ["M9", 266.440, 50.590],
  ["M9", 266.440, 55.590],
  ["M9", 266.440, 60.590],
  ["M9", 266.440, 65.590],
  ["M9", 266.440, 70.590],
  ["M9", 380.440, 50.590],
  ["M9", 380.440, 55.590],
  ["M9", 380.440, 60.590],
  ["M9", 380.440, 65.590],
  ["M9", 380.440, 70.590],
  ["M9", 374.440, 50.590],
  ["M9", 374.440, 55.590],
  ["M9", 374.440, 60.590],
  ["M9", 374.440, 65.590],
  ["M9", 374.440, 70.590],
  ["M9", 368.440, 50.590],
  ["M9", 368.440, 55.590],
  ["M9", 368.440, 60.590],
  ["M9", 368.440, 65.590],
  ["M9", 368.440, 70.590],
  ["M9", 32.440, 100.590],
  ["M9", 32.440, 105.590],
  ["M9", 32.440, 110.590],
  ["M9", 32.440, 115.590],
  ["M9", 32.440, 120.590],
  ["M9", 26.440, 100.590],
  ["M9", 26.440, 105.590],
  ["M9", 26.440, 110.590],
  ["M9", 26.440, 115.590],
  ["M9", 26.440, 120.590],
  ["M9", 20.440, 100.590],
  ["M9", 20.440, 105.590],
  ["M9", 20.440, 110.590],
  ["M9", 20.440, 115.590],
  ["M9", 20.440, 120.590],
  ["M9", 14.440, 100.590],
  ["M9", 14.440, 105.590],
  ["M9", 14.440, 110.590],
  ["M9", 14.440, 115.590],
  ["M9", 14.440, 120.590],
  ["M9", 128.440, 100.590],
  ["M9", 128.440, 105.590],
  ["M9", 128.440, 110.590],
  ["M9", 128.440, 115.590],
  ["M9", 128.440, 120.590],
  ["M9", 122.440, 100.590],
  ["M9", 122.440, 105.590],
  ["M9", 122.440, 110.590],
  ["M9", 122.440, 115.590],
  ["M9", 122.440, 120.590],
  ["M9", 116.440, 100.590],
  ["M9", 116.440, 105.590],
  ["M9", 116.440, 110.590],
  ["M9", 116.440, 115.590],
  ["M9", 116.440, 120.590],
  ["M9", 230.440, 100.590],
  ["M9", 230.440, 105.590],
  ["M9", 230.440, 110.590],
  ["M9", 230.440, 115.590],
  ["M9", 230.440, 120.590],
  ["M9", 224.440, 100.590],
  ["M9", 224.440, 105.590],
  ["M9", 224.440, 110.590],
  ["M9", 224.440, 115.590],
  ["M9", 224.440, 120.590],
  ["M9", 218.440, 100.590],
  ["M9", 218.440, 105.590],
  ["M9", 218.440, 110.590],
  ["M9", 218.440, 115.590],
  ["M9", 218.440, 120.590],
  ["M9", 332.440, 100.590],
  ["M9", 332.440, 105.590],
  ["M9", 332.440, 110.590],
  ["M9", 332.440, 115.590],
  ["M9", 332.440, 120.590],
  ["M9", 326.440, 100.590],
  ["M9", 326.440, 105.590],
  ["M9", 326.440, 110.590],
  ["M9", 326.440, 115.590],
  ["M9", 326.440, 120.590],
  ["M9", 320.440, 100.590],
  ["M9", 320.440, 105.590],
  ["M9", 320.440, 110.590],
  ["M9", 320.440, 115.590],
  ["M9", 320.440, 120.590],
  ["M9", 314.440, 100.590],
  ["M9", 314.440, 105.590],
  ["M9", 314.440, 110.590],
  ["M9", 314.440, 115.590],
  ["M9", 314.440, 120.590],
  ["M9", 80.440, 150.590],
  ["M9", 80.440, 155.590],
  ["M9", 80.440, 160.590],
  ["M9", 80.440, 165.590],
  ["M9", 74.440, 150.590],
  ["M9", 74.440, 155.590],
  ["M9", 74.440, 160.590],
  ["M9", 74.440, 165.590],
  ["M9", 68.440, 150.590],
  ["M9", 68.440, 155.590],
  ["M9", 68.440, 160.590],
  ["M9", 68.440, 165.590],
  ["M9", 182.440, 150.590],
  ["M9", 182.440, 155.590],
  ["M9", 182.440, 160.590],
  ["M9", 182.440, 165.590],
  ["M9", 176.440, 150.590],
  ["M9", 176.440, 155.590],
  ["M9", 176.440, 160.590],
  ["M9", 176.440, 165.590],
  ["M9", 170.440, 150.590],
  ["M9", 170.440, 155.590],
  ["M9", 170.440, 160.590],
  ["M9", 170.440, 165.590],
  ["M9", 164.440, 150.590],
  ["M9", 164.440, 155.590],
  ["M9", 164.440, 160.590],
  ["M9", 164.440, 165.590],
  ["M9", 278.440, 150.590],
  ["M9", 278.440, 155.590],
  ["M9", 278.440, 160.590],
  ["M9", 278.440, 165.590],
  ["M9", 272.440, 150.590],
  ["M9", 272.440, 155.590],
  ["M9", 272.440, 160.590],
  ["M9", 272.440, 165.590],
  ["M9", 266.440, 150.590],
  ["M9", 266.440, 155.590],
  ["M9", 266.440, 160.590],
  ["M9", 266.440, 165.590],
  ["M9", 380.440, 150.590],
  ["M9", 380.440, 155.590],
  ["M9", 380.440, 160.590],
  ["M9", 380.440, 165.590],
  ["M9", 374.440, 150.590],
  ["M9", 374.440, 155.590],
  ["M9", 374.440, 160.590],
  ["M9", 374.440, 165.590],
  ["M9", 368.440, 150.590],
  ["M9", 368.440, 155.590],
  ["M9", 368.440, 160.590],
  ["M9", 368.440, 165.590],
]
sources.VSS = [
  ["M9", 83.440, 5.590],
  ["M9", 83.440, 10.590],
  ["M9", 83.440, 15.590],
  ["M9", 83.440, 20.590],
  ["M9", 77.440, 5.590],
  ["M9", 77.440, 10.590],
  ["M9", 77.440, 15.590],
  ["M9", 77.440, 20.590],
  ["M9", 71.440, 5.590],
  ["M9", 71.440, 10.590],
  ["M9", 71.440, 15.590],
  ["M9", 71.440, 20.590],
  ["M9", 65.440, 5.590],
  ["M9", 65.440, 10.590],
  ["M9", 65.440, 15.590],
  ["M9", 65.440, 20.590],
  ["M9", 179.440, 5.590],
  ["M9", 179.440, 10.590],
  ["M9", 179.440, 15.590],
  ["M9", 179.440, 20.590],
  ["M9", 173.440, 5.590],
  ["M9", 173.440, 10.590],
  ["M9", 173.440, 15.590],
  ["M9", 173.440, 20.590],
  ["M9", 167.440, 5.590],
  ["M9", 167.440, 10.590],
  ["M9", 167.440, 15.590],
  ["M9", 167.440, 20.590],
  ["M9", 281.440, 5.590],
  ["M9", 281.440, 10.590],
  ["M9", 281.440, 15.590],
  ["M9", 281.440, 20.590],
  ["M9", 275.440, 5.590],
  ["M9", 275.440, 10.590],
  ["M9", 275.440, 15.590],
  ["M9", 275.440, 20.590],
  ["M9", 269.440, 5.590],
  ["M9", 269.440, 10.590],
  ["M9", 269.440, 15.590],
  ["M9", 269.440, 20.590],
  ["M9", 383.440, 5.590],
  ["M9", 383.440, 10.590],
  ["M9", 383.440, 15.590],
  ["M9", 383.440, 20.590],
  ["M9", 377.440, 5.590],
  ["M9", 377.440, 10.590],
  ["M9", 377.440, 15.590],
  ["M9", 377.440, 20.590],
  ["M9", 371.440, 5.590],
  ["M9", 371.440, 10.590],
  ["M9", 371.440, 15.590],
  ["M9", 371.440, 20.590],
  ["M9", 365.440, 5.590],
  ["M9", 365.440, 10.590],
  ["M9", 365.440, 15.590],
  ["M9", 365.440, 20.590],
  ["M9", 29.440, 50.590],
  ["M9", 29.440, 55.590],
  ["M9", 29.440, 60.590],
  ["M9", 29.440, 65.590],
  ["M9", 29.440, 70.590],
  ["M9", 23.440, 50.590],
  ["M9", 23.440, 55.590],
  ["M9", 23.440, 60.590],
  ["M9", 23.440, 65.590],
  ["M9", 23.440, 70.590],
  ["M9", 17.440, 50.590],
  ["M9", 17.440, 55.590],
  ["M9", 17.440, 60.590],
  ["M9", 17.440, 65.590],
  ["M9", 17.440, 70.590],
  ["M9", 131.440, 50.590],
  ["M9", 131.440, 55.590],
  ["M9", 131.440, 60.590],
  ["M9", 131.440, 65.590],
  ["M9", 131.440, 70.590],
  ["M9", 125.440, 50.590],
  ["M9", 125.440, 55.590],
  ["M9", 125.440, 60.590],
  ["M9", 125.440, 65.590],
  ["M9", 125.440, 70.590],
  ["M9", 119.440, 50.590],
  ["M9", 119.440, 55.590],
  ["M9", 119.440, 60.590],
  ["M9", 119.440, 65.590],
  ["M9", 119.440, 70.590],
  ["M9", 233.440, 50.590],
  ["M9", 233.440, 55.590],
  ["M9", 233.440, 60.590],
  ["M9", 233.440, 65.590],
  ["M9", 233.440, 70.590],
  ["M9", 227.440, 50.590],
  ["M9", 227.440, 55.590],
  ["M9", 227.440, 60.590],
  ["M9", 227.440, 65.590],
  ["M9", 227.440, 70.590],
  ["M9", 221.440, 50.590],
  ["M9", 221.440, 55.590],
  ["M9", 221.440, 60.590],
  ["M9", 221.440, 65.590],
  ["M9", 221.440, 70.590],
  ["M9", 215.440, 50.590],
  ["M9", 215.440, 55.590],
  ["M9", 215.440, 60.590],
  ["M9", 215.440, 65.590],
  ["M9", 215.440, 70.590],
  ["M9", 329.440, 50.590],
  ["M9", 329.440, 55.590],
  ["M9", 329.440, 60.590],
  ["M9", 329.440, 65.590],
  ["M9", 329.440, 70.590],
  ["M9", 323.440, 50.590],
  ["M9", 323.440, 55.590],
  ["M9", 323.440, 60.590],
  ["M9", 323.440, 65.590],
  ["M9", 323.440, 70.590],
  ["M9", 317.440, 50.590],
  ["M9", 317.440, 55.590],
  ["M9", 317.440, 60.590],
  ["M9", 317.440, 65.590],
  ["M9", 317.440, 70.590],
  ["M9", 83.440, 100.590],
  ["M9", 83.440, 105.590],
  ["M9", 83.440, 110.590],
  ["M9", 83.440, 115.590],
  ["M9", 83.440, 120.590],
  ["M9", 77.440, 100.590],
  ["M9", 77.440, 105.590],
  ["M9", 77.440, 110.590],
  ["M9", 77.440, 115.590],
  ["M9", 77.440, 120.590],
  ["M9", 71.440, 100.590],
  ["M9", 71.440, 105.590],
  ["M9", 71.440, 110.590],
  ["M9", 71.440, 115.590],
  ["M9", 71.440, 120.590],
  ["M9", 65.440, 100.590],
  ["M9", 65.440, 105.590],
  ["M9", 65.440, 110.590],
  ["M9", 65.440, 115.590],
  ["M9", 65.440, 120.590],
  ["M9", 179.440, 100.590],
  ["M9", 179.440, 105.590],
  ["M9", 179.440, 110.590],
  ["M9", 179.440, 115.590],
  ["M9", 179.440, 120.590],
  ["M9", 173.440, 100.590],
  ["M9", 173.440, 105.590],
  ["M9", 173.440, 110.590],
  ["M9", 173.440, 115.590],
  ["M9", 173.440, 120.590],
  ["M9", 167.440, 100.590],
  ["M9", 167.440, 105.590],
  ["M9", 167.440, 110.590],
  ["M9", 167.440, 115.590],
  ["M9", 167.440, 120.590],
  ["M9", 281.440, 100.590],
  ["M9", 281.440, 105.590],
  ["M9", 281.440, 110.590],
  ["M9", 281.440, 115.590],
  ["M9", 281.440, 120.590],
  ["M9", 275.440, 100.590],
  ["M9", 275.440, 105.590],
  ["M9", 275.440, 110.590],
  ["M9", 275.440, 115.590],
  ["M9", 275.440, 120.590],
  ["M9", 269.440, 100.590],
  ["M9", 269.440, 105.590],
  ["M9", 269.440, 110.590],
  ["M9", 269.440, 115.590],
  ["M9", 269.440, 120.590],
  ["M9", 383.440, 100.590],
  ["M9", 383.440, 105.590],
  ["M9", 383.440, 110.590],
  ["M9", 383.440, 115.590],
  ["M9", 383.440, 120.590],
  ["M9", 377.440, 100.590],
  ["M9", 377.440, 105.590],
  ["M9", 377.440, 110.590],
  ["M9", 377.440, 115.590],
  ["M9", 377.440, 120.590],
  ["M9", 371.440, 100.590],
  ["M9", 371.440, 105.590],
  ["M9", 371.440, 110.590],
  ["M9", 371.440, 115.590],
  ["M9", 371.440, 120.590],
  ["M9", 365.440, 100.590],
  ["M9", 365.440, 105.590],
  ["M9", 365.440, 110.590],
  ["M9", 365.440, 115.590],
  ["M9", 365.440, 120.590],
  ["M9", 29.440, 150.590],
  ["M9", 29.440, 155.590],
  ["M9", 29.440, 160.590],
  ["M9", 29.440, 165.590],
  ["M9", 23.440, 150.590],
  ["M9", 23.440, 155.590],
  ["M9", 23.440, 160.590],
  ["M9", 23.440, 165.590],
  ["M9", 17.440, 150.590],
  ["M9", 17.440, 155.590],
  ["M9", 17.440, 160.590],
  ["M9", 17.440, 165.590],
  ["M9", 131.440, 150.590],
  ["M9", 131.440, 155.590],
  ["M9", 131.440, 160.590],
  ["M9", 131.440, 165.590],
  ["M9", 125.440, 150.590],
  ["M9", 125.440, 155.590],
  ["M9", 125.440, 160.590],
  ["M9", 125.440, 165.590],
  ["M9", 119.440, 150.590],
  ["M9", 119.440, 155.590],
  ["M9", 119.440, 160.590],
  ["M9", 119.440, 165.590],
  ["M9", 233.440, 150.590],
  ["M9", 233.440, 155.590],
  ["M9", 233.440, 160.590],
  ["M9", 233.440, 165.590],
  ["M9", 227.440, 150.590],
  ["M9", 227.440, 155.590],
  ["M9", 227.440, 160.590],
  ["M9", 227.440, 165.590],
  ["M9", 221.440, 150.590],
  ["M9", 221.440, 155.590],
  ["M9", 221.440, 160.590],
  ["M9", 221.440, 165.590],
  ["M9", 215.440, 150.590],
  ["M9", 215.440, 155.590],
  ["M9", 215.440, 160.590],
  ["M9", 215.440, 165.590],
  ["M9", 329.440, 150.590],
  ["M9", 329.440, 155.590],
  ["M9", 329.440, 160.590],
  ["M9", 329.440, 165.590],
  ["M9", 323.440, 150.590],
  ["M9", 323.440, 155.590],
  ["M9", 323.440, 160.590],
  ["M9", 323.440, 165.590],
  ["M9", 317.440, 150.590],
  ["M9", 317.440, 155.590],
  ["M9", 317.440, 160.590],
  ["M9", 317.440, 165.590],
]
