# Bump source points of tms_top, written by flow/tms_top/bumps.tcl from the grid of 2_floorplan.odb.
# 8 by 4 bumps at a 50 um pitch, pads 20 um wide.
[power]
sources.VDD = [
  ["M9", 30.186, 5.590],
  ["M9", 30.186, 10.590],
  ["M9", 30.186, 15.590],
  ["M9", 30.186, 20.590],
  ["M9", 25.186, 5.590],
  ["M9", 25.186, 10.590],
  ["M9", 25.186, 15.590],
  ["M9", 25.186, 20.590],
  ["M9", 20.186, 5.590],
  ["M9", 20.186, 10.590],
  ["M9", 20.186, 15.590],
  ["M9", 20.186, 20.590],
  ["M9", 15.186, 5.590],
  ["M9", 15.186, 10.590],
  ["M9", 15.186, 15.590],
  ["M9", 15.186, 20.590],
  ["M9", 130.186, 5.590],
  ["M9", 130.186, 10.590],
  ["M9", 130.186, 15.590],
  ["M9", 130.186, 20.590],
  ["M9", 125.186, 5.590],
  ["M9", 125.186, 10.590],
  ["M9", 125.186, 15.590],
  ["M9", 125.186, 20.590],
  ["M9", 120.186, 5.590],
  ["M9", 120.186, 10.590],
  ["M9", 120.186, 15.590],
  ["M9", 120.186, 20.590],
  ["M9", 115.186, 5.590],
  ["M9", 115.186, 10.590],
  ["M9", 115.186, 15.590],
  ["M9", 115.186, 20.590],
  ["M9", 230.186, 5.590],
  ["M9", 230.186, 10.590],
  ["M9", 230.186, 15.590],
  ["M9", 230.186, 20.590],
  ["M9", 225.186, 5.590],
  ["M9", 225.186, 10.590],
  ["M9", 225.186, 15.590],
  ["M9", 225.186, 20.590],
  ["M9", 220.186, 5.590],
  ["M9", 220.186, 10.590],
  ["M9", 220.186, 15.590],
  ["M9", 220.186, 20.590],
  ["M9", 215.186, 5.590],
  ["M9", 215.186, 10.590],
  ["M9", 215.186, 15.590],
  ["M9", 215.186, 20.590],
  ["M9", 330.186, 5.590],
  ["M9", 330.186, 10.590],
  ["M9", 330.186, 15.590],
  ["M9", 330.186, 20.590],
  ["M9", 325.186, 5.590],
  ["M9", 325.186, 10.590],
  ["M9", 325.186, 15.590],
  ["M9", 325.186, 20.590],
  ["M9", 320.186, 5.590],
  ["M9", 320.186, 10.590],
  ["M9", 320.186, 15.590],
  ["M9", 320.186, 20.590],
  ["M9", 315.186, 5.590],
  ["M9", 315.186, 10.590],
  ["M9", 315.186, 15.590],
  ["M9", 315.186, 20.590],
  ["M9", 80.186, 50.590],
  ["M9", 80.186, 55.590],
  ["M9", 80.186, 60.590],
  ["M9", 80.186, 65.590],
  ["M9", 80.186, 70.590],
  ["M9", 75.186, 50.590],
  ["M9", 75.186, 55.590],
  ["M9", 75.186, 60.590],
  ["M9", 75.186, 65.590],
  ["M9", 75.186, 70.590],
  ["M9", 70.186, 50.590],
  ["M9", 70.186, 55.590],
  ["M9", 70.186, 60.590],
  ["M9", 70.186, 65.590],
  ["M9", 70.186, 70.590],
  ["M9", 65.186, 50.590],
  ["M9", 65.186, 55.590],
  ["M9", 65.186, 60.590],
  ["M9", 65.186, 65.590],
  ["M9", 65.186, 70.590],
  ["M9", 180.186, 50.590],
  ["M9", 180.186, 55.590],
  ["M9", 180.186, 60.590],
  ["M9", 180.186, 65.590],
  ["M9", 180.186, 70.590],
  ["M9", 175.186, 50.590],
  ["M9", 175.186, 55.590],
  ["M9", 175.186, 60.590],
  ["M9", 175.186, 65.590],
  ["M9", 175.186, 70.590],
  ["M9", 170.186, 50.590],
  ["M9", 170.186, 55.590],
  ["M9", 170.186, 60.590],
  ["M9", 170.186, 65.590],
  ["M9", 170.186, 70.590],
  ["M9", 165.186, 50.590],
  ["M9", 165.186, 55.590],
  ["M9", 165.186, 60.590],
  ["M9", 165.186, 65.590],
  ["M9", 165.186, 70.590],
  ["M9", 280.186, 50.590],
  ["M9", 280.186, 55.590],
  ["M9", 280.186, 60.590],
  ["M9", 280.186, 65.590],
  ["M9", 280.186, 70.590],
  ["M9", 275.186, 50.590],
  ["M9", 275.186, 55.590],
  ["M9", 275.186, 60.590],
  ["M9", 275.186, 65.590],
  ["M9", 275.186, 70.590],
  ["M9", 270.186, 50.590],
  ["M9", 270.186, 55.590],
  ["M9", 270.186, 60.590],
  ["M9", 270.186, 65.590],
  ["M9", 270.186, 70.590],
  ["M9", 265.186, 50.590],
  ["M9", 265.186, 55.590],
  ["M9", 265.186, 60.590],
  ["M9", 265.186, 65.590],
  ["M9", 265.186, 70.590],
  ["M9", 380.186, 50.590],
  ["M9", 380.186, 55.590],
  ["M9", 380.186, 60.590],
  ["M9", 380.186, 65.590],
  ["M9", 380.186, 70.590],
  ["M9", 375.186, 50.590],
  ["M9", 375.186, 55.590],
  ["M9", 375.186, 60.590],
  ["M9", 375.186, 65.590],
  ["M9", 375.186, 70.590],
  ["M9", 370.186, 50.590],
  ["M9", 370.186, 55.590],
  ["M9", 370.186, 60.590],
  ["M9", 370.186, 65.590],
  ["M9", 370.186, 70.590],
  ["M9", 365.186, 50.590],
  ["M9", 365.186, 55.590],
  ["M9", 365.186, 60.590],
  ["M9", 365.186, 65.590],
  ["M9", 365.186, 70.590],
  ["M9", 30.186, 100.590],
  ["M9", 30.186, 105.590],
  ["M9", 30.186, 110.590],
  ["M9", 30.186, 115.590],
  ["M9", 30.186, 120.590],
  ["M9", 25.186, 100.590],
  ["M9", 25.186, 105.590],
  ["M9", 25.186, 110.590],
  ["M9", 25.186, 115.590],
  ["M9", 25.186, 120.590],
  ["M9", 20.186, 100.590],
  ["M9", 20.186, 105.590],
  ["M9", 20.186, 110.590],
  ["M9", 20.186, 115.590],
  ["M9", 20.186, 120.590],
  ["M9", 15.186, 100.590],
  ["M9", 15.186, 105.590],
  ["M9", 15.186, 110.590],
  ["M9", 15.186, 115.590],
  ["M9", 15.186, 120.590],
  ["M9", 130.186, 100.590],
  ["M9", 130.186, 105.590],
  ["M9", 130.186, 110.590],
  ["M9", 130.186, 115.590],
  ["M9", 130.186, 120.590],
  ["M9", 125.186, 100.590],
  ["M9", 125.186, 105.590],
  ["M9", 125.186, 110.590],
  ["M9", 125.186, 115.590],
  ["M9", 125.186, 120.590],
  ["M9", 120.186, 100.590],
  ["M9", 120.186, 105.590],
  ["M9", 120.186, 110.590],
  ["M9", 120.186, 115.590],
  ["M9", 120.186, 120.590],
  ["M9", 115.186, 100.590],
  ["M9", 115.186, 105.590],
  ["M9", 115.186, 110.590],
  ["M9", 115.186, 115.590],
  ["M9", 115.186, 120.590],
  ["M9", 230.186, 100.590],
  ["M9", 230.186, 105.590],
  ["M9", 230.186, 110.590],
  ["M9", 230.186, 115.590],
  ["M9", 230.186, 120.590],
  ["M9", 225.186, 100.590],
  ["M9", 225.186, 105.590],
  ["M9", 225.186, 110.590],
  ["M9", 225.186, 115.590],
  ["M9", 225.186, 120.590],
  ["M9", 220.186, 100.590],
  ["M9", 220.186, 105.590],
  ["M9", 220.186, 110.590],
  ["M9", 220.186, 115.590],
  ["M9", 220.186, 120.590],
  ["M9", 215.186, 100.590],
  ["M9", 215.186, 105.590],
  ["M9", 215.186, 110.590],
  ["M9", 215.186, 115.590],
  ["M9", 215.186, 120.590],
  ["M9", 330.186, 100.590],
  ["M9", 330.186, 105.590],
  ["M9", 330.186, 110.590],
  ["M9", 330.186, 115.590],
  ["M9", 330.186, 120.590],
  ["M9", 325.186, 100.590],
  ["M9", 325.186, 105.590],
  ["M9", 325.186, 110.590],
  ["M9", 325.186, 115.590],
  ["M9", 325.186, 120.590],
  ["M9", 320.186, 100.590],
  ["M9", 320.186, 105.590],
  ["M9", 320.186, 110.590],
  ["M9", 320.186, 115.590],
  ["M9", 320.186, 120.590],
  ["M9", 315.186, 100.590],
  ["M9", 315.186, 105.590],
  ["M9", 315.186, 110.590],
  ["M9", 315.186, 115.590],
  ["M9", 315.186, 120.590],
  ["M9", 80.186, 150.590],
  ["M9", 80.186, 155.590],
  ["M9", 80.186, 160.590],
  ["M9", 80.186, 165.590],
  ["M9", 75.186, 150.590],
  ["M9", 75.186, 155.590],
  ["M9", 75.186, 160.590],
  ["M9", 75.186, 165.590],
  ["M9", 70.186, 150.590],
  ["M9", 70.186, 155.590],
  ["M9", 70.186, 160.590],
  ["M9", 70.186, 165.590],
  ["M9", 65.186, 150.590],
  ["M9", 65.186, 155.590],
  ["M9", 65.186, 160.590],
  ["M9", 65.186, 165.590],
  ["M9", 180.186, 150.590],
  ["M9", 180.186, 155.590],
  ["M9", 180.186, 160.590],
  ["M9", 180.186, 165.590],
  ["M9", 175.186, 150.590],
  ["M9", 175.186, 155.590],
  ["M9", 175.186, 160.590],
  ["M9", 175.186, 165.590],
  ["M9", 170.186, 150.590],
  ["M9", 170.186, 155.590],
  ["M9", 170.186, 160.590],
  ["M9", 170.186, 165.590],
  ["M9", 165.186, 150.590],
  ["M9", 165.186, 155.590],
  ["M9", 165.186, 160.590],
  ["M9", 165.186, 165.590],
  ["M9", 280.186, 150.590],
  ["M9", 280.186, 155.590],
  ["M9", 280.186, 160.590],
  ["M9", 280.186, 165.590],
  ["M9", 275.186, 150.590],
  ["M9", 275.186, 155.590],
  ["M9", 275.186, 160.590],
  ["M9", 275.186, 165.590],
  ["M9", 270.186, 150.590],
  ["M9", 270.186, 155.590],
  ["M9", 270.186, 160.590],
  ["M9", 270.186, 165.590],
  ["M9", 265.186, 150.590],
  ["M9", 265.186, 155.590],
  ["M9", 265.186, 160.590],
  ["M9", 265.186, 165.590],
  ["M9", 380.186, 150.590],
  ["M9", 380.186, 155.590],
  ["M9", 380.186, 160.590],
  ["M9", 380.186, 165.590],
  ["M9", 375.186, 150.590],
  ["M9", 375.186, 155.590],
  ["M9", 375.186, 160.590],
  ["M9", 375.186, 165.590],
  ["M9", 370.186, 150.590],
  ["M9", 370.186, 155.590],
  ["M9", 370.186, 160.590],
  ["M9", 370.186, 165.590],
  ["M9", 365.186, 150.590],
  ["M9", 365.186, 155.590],
  ["M9", 365.186, 160.590],
  ["M9", 365.186, 165.590],
]
sources.VSS = [
  ["M9", 82.686, 5.590],
  ["M9", 82.686, 10.590],
  ["M9", 82.686, 15.590],
  ["M9", 82.686, 20.590],
  ["M9", 77.686, 5.590],
  ["M9", 77.686, 10.590],
  ["M9", 77.686, 15.590],
  ["M9", 77.686, 20.590],
  ["M9", 72.686, 5.590],
  ["M9", 72.686, 10.590],
  ["M9", 72.686, 15.590],
  ["M9", 72.686, 20.590],
  ["M9", 67.686, 5.590],
  ["M9", 67.686, 10.590],
  ["M9", 67.686, 15.590],
  ["M9", 67.686, 20.590],
  ["M9", 182.686, 5.590],
  ["M9", 182.686, 10.590],
  ["M9", 182.686, 15.590],
  ["M9", 182.686, 20.590],
  ["M9", 177.686, 5.590],
  ["M9", 177.686, 10.590],
  ["M9", 177.686, 15.590],
  ["M9", 177.686, 20.590],
  ["M9", 172.686, 5.590],
  ["M9", 172.686, 10.590],
  ["M9", 172.686, 15.590],
  ["M9", 172.686, 20.590],
  ["M9", 167.686, 5.590],
  ["M9", 167.686, 10.590],
  ["M9", 167.686, 15.590],
  ["M9", 167.686, 20.590],
  ["M9", 282.686, 5.590],
  ["M9", 282.686, 10.590],
  ["M9", 282.686, 15.590],
  ["M9", 282.686, 20.590],
  ["M9", 277.686, 5.590],
  ["M9", 277.686, 10.590],
  ["M9", 277.686, 15.590],
  ["M9", 277.686, 20.590],
  ["M9", 272.686, 5.590],
  ["M9", 272.686, 10.590],
  ["M9", 272.686, 15.590],
  ["M9", 272.686, 20.590],
  ["M9", 267.686, 5.590],
  ["M9", 267.686, 10.590],
  ["M9", 267.686, 15.590],
  ["M9", 267.686, 20.590],
  ["M9", 382.686, 5.590],
  ["M9", 382.686, 10.590],
  ["M9", 382.686, 15.590],
  ["M9", 382.686, 20.590],
  ["M9", 377.686, 5.590],
  ["M9", 377.686, 10.590],
  ["M9", 377.686, 15.590],
  ["M9", 377.686, 20.590],
  ["M9", 372.686, 5.590],
  ["M9", 372.686, 10.590],
  ["M9", 372.686, 15.590],
  ["M9", 372.686, 20.590],
  ["M9", 367.686, 5.590],
  ["M9", 367.686, 10.590],
  ["M9", 367.686, 15.590],
  ["M9", 367.686, 20.590],
  ["M9", 32.686, 50.590],
  ["M9", 32.686, 55.590],
  ["M9", 32.686, 60.590],
  ["M9", 32.686, 65.590],
  ["M9", 32.686, 70.590],
  ["M9", 27.686, 50.590],
  ["M9", 27.686, 55.590],
  ["M9", 27.686, 60.590],
  ["M9", 27.686, 65.590],
  ["M9", 27.686, 70.590],
  ["M9", 22.686, 50.590],
  ["M9", 22.686, 55.590],
  ["M9", 22.686, 60.590],
  ["M9", 22.686, 65.590],
  ["M9", 22.686, 70.590],
  ["M9", 17.686, 50.590],
  ["M9", 17.686, 55.590],
  ["M9", 17.686, 60.590],
  ["M9", 17.686, 65.590],
  ["M9", 17.686, 70.590],
  ["M9", 132.686, 50.590],
  ["M9", 132.686, 55.590],
  ["M9", 132.686, 60.590],
  ["M9", 132.686, 65.590],
  ["M9", 132.686, 70.590],
  ["M9", 127.686, 50.590],
  ["M9", 127.686, 55.590],
  ["M9", 127.686, 60.590],
  ["M9", 127.686, 65.590],
  ["M9", 127.686, 70.590],
  ["M9", 122.686, 50.590],
  ["M9", 122.686, 55.590],
  ["M9", 122.686, 60.590],
  ["M9", 122.686, 65.590],
  ["M9", 122.686, 70.590],
  ["M9", 117.686, 50.590],
  ["M9", 117.686, 55.590],
  ["M9", 117.686, 60.590],
  ["M9", 117.686, 65.590],
  ["M9", 117.686, 70.590],
  ["M9", 232.686, 50.590],
  ["M9", 232.686, 55.590],
  ["M9", 232.686, 60.590],
  ["M9", 232.686, 65.590],
  ["M9", 232.686, 70.590],
  ["M9", 227.686, 50.590],
  ["M9", 227.686, 55.590],
  ["M9", 227.686, 60.590],
  ["M9", 227.686, 65.590],
  ["M9", 227.686, 70.590],
  ["M9", 222.686, 50.590],
  ["M9", 222.686, 55.590],
  ["M9", 222.686, 60.590],
  ["M9", 222.686, 65.590],
  ["M9", 222.686, 70.590],
  ["M9", 217.686, 50.590],
  ["M9", 217.686, 55.590],
  ["M9", 217.686, 60.590],
  ["M9", 217.686, 65.590],
  ["M9", 217.686, 70.590],
  ["M9", 332.686, 50.590],
  ["M9", 332.686, 55.590],
  ["M9", 332.686, 60.590],
  ["M9", 332.686, 65.590],
  ["M9", 332.686, 70.590],
  ["M9", 327.686, 50.590],
  ["M9", 327.686, 55.590],
  ["M9", 327.686, 60.590],
  ["M9", 327.686, 65.590],
  ["M9", 327.686, 70.590],
  ["M9", 322.686, 50.590],
  ["M9", 322.686, 55.590],
  ["M9", 322.686, 60.590],
  ["M9", 322.686, 65.590],
  ["M9", 322.686, 70.590],
  ["M9", 317.686, 50.590],
  ["M9", 317.686, 55.590],
  ["M9", 317.686, 60.590],
  ["M9", 317.686, 65.590],
  ["M9", 317.686, 70.590],
  ["M9", 82.686, 100.590],
  ["M9", 82.686, 105.590],
  ["M9", 82.686, 110.590],
  ["M9", 82.686, 115.590],
  ["M9", 82.686, 120.590],
  ["M9", 77.686, 100.590],
  ["M9", 77.686, 105.590],
  ["M9", 77.686, 110.590],
  ["M9", 77.686, 115.590],
  ["M9", 77.686, 120.590],
  ["M9", 72.686, 100.590],
  ["M9", 72.686, 105.590],
  ["M9", 72.686, 110.590],
  ["M9", 72.686, 115.590],
  ["M9", 72.686, 120.590],
  ["M9", 67.686, 100.590],
  ["M9", 67.686, 105.590],
  ["M9", 67.686, 110.590],
  ["M9", 67.686, 115.590],
  ["M9", 67.686, 120.590],
  ["M9", 182.686, 100.590],
  ["M9", 182.686, 105.590],
  ["M9", 182.686, 110.590],
  ["M9", 182.686, 115.590],
  ["M9", 182.686, 120.590],
  ["M9", 177.686, 100.590],
  ["M9", 177.686, 105.590],
  ["M9", 177.686, 110.590],
  ["M9", 177.686, 115.590],
  ["M9", 177.686, 120.590],
  ["M9", 172.686, 100.590],
  ["M9", 172.686, 105.590],
  ["M9", 172.686, 110.590],
  ["M9", 172.686, 115.590],
  ["M9", 172.686, 120.590],
  ["M9", 167.686, 100.590],
  ["M9", 167.686, 105.590],
  ["M9", 167.686, 110.590],
  ["M9", 167.686, 115.590],
  ["M9", 167.686, 120.590],
  ["M9", 282.686, 100.590],
  ["M9", 282.686, 105.590],
  ["M9", 282.686, 110.590],
  ["M9", 282.686, 115.590],
  ["M9", 282.686, 120.590],
  ["M9", 277.686, 100.590],
  ["M9", 277.686, 105.590],
  ["M9", 277.686, 110.590],
  ["M9", 277.686, 115.590],
  ["M9", 277.686, 120.590],
  ["M9", 272.686, 100.590],
  ["M9", 272.686, 105.590],
  ["M9", 272.686, 110.590],
  ["M9", 272.686, 115.590],
  ["M9", 272.686, 120.590],
  ["M9", 267.686, 100.590],
  ["M9", 267.686, 105.590],
  ["M9", 267.686, 110.590],
  ["M9", 267.686, 115.590],
  ["M9", 267.686, 120.590],
  ["M9", 382.686, 100.590],
  ["M9", 382.686, 105.590],
  ["M9", 382.686, 110.590],
  ["M9", 382.686, 115.590],
  ["M9", 382.686, 120.590],
  ["M9", 377.686, 100.590],
  ["M9", 377.686, 105.590],
  ["M9", 377.686, 110.590],
  ["M9", 377.686, 115.590],
  ["M9", 377.686, 120.590],
  ["M9", 372.686, 100.590],
  ["M9", 372.686, 105.590],
  ["M9", 372.686, 110.590],
  ["M9", 372.686, 115.590],
  ["M9", 372.686, 120.590],
  ["M9", 367.686, 100.590],
  ["M9", 367.686, 105.590],
  ["M9", 367.686, 110.590],
  ["M9", 367.686, 115.590],
  ["M9", 367.686, 120.590],
  ["M9", 32.686, 150.590],
  ["M9", 32.686, 155.590],
  ["M9", 32.686, 160.590],
  ["M9", 32.686, 165.590],
  ["M9", 27.686, 150.590],
  ["M9", 27.686, 155.590],
  ["M9", 27.686, 160.590],
  ["M9", 27.686, 165.590],
  ["M9", 22.686, 150.590],
  ["M9", 22.686, 155.590],
  ["M9", 22.686, 160.590],
  ["M9", 22.686, 165.590],
  ["M9", 17.686, 150.590],
  ["M9", 17.686, 155.590],
  ["M9", 17.686, 160.590],
  ["M9", 17.686, 165.590],
  ["M9", 132.686, 150.590],
  ["M9", 132.686, 155.590],
  ["M9", 132.686, 160.590],
  ["M9", 132.686, 165.590],
  ["M9", 127.686, 150.590],
  ["M9", 127.686, 155.590],
  ["M9", 127.686, 160.590],
  ["M9", 127.686, 165.590],
  ["M9", 122.686, 150.590],
  ["M9", 122.686, 155.590],
  ["M9", 122.686, 160.590],
  ["M9", 122.686, 165.590],
  ["M9", 117.686, 150.590],
  ["M9", 117.686, 155.590],
  ["M9", 117.686, 160.590],
  ["M9", 117.686, 165.590],
  ["M9", 232.686, 150.590],
  ["M9", 232.686, 155.590],
  ["M9", 232.686, 160.590],
  ["M9", 232.686, 165.590],
  ["M9", 227.686, 150.590],
  ["M9", 227.686, 155.590],
  ["M9", 227.686, 160.590],
  ["M9", 227.686, 165.590],
  ["M9", 222.686, 150.590],
  ["M9", 222.686, 155.590],
  ["M9", 222.686, 160.590],
  ["M9", 222.686, 165.590],
  ["M9", 217.686, 150.590],
  ["M9", 217.686, 155.590],
  ["M9", 217.686, 160.590],
  ["M9", 217.686, 165.590],
  ["M9", 332.686, 150.590],
  ["M9", 332.686, 155.590],
  ["M9", 332.686, 160.590],
  ["M9", 332.686, 165.590],
  ["M9", 327.686, 150.590],
  ["M9", 327.686, 155.590],
  ["M9", 327.686, 160.590],
  ["M9", 327.686, 165.590],
  ["M9", 322.686, 150.590],
  ["M9", 322.686, 155.590],
  ["M9", 322.686, 160.590],
  ["M9", 322.686, 165.590],
  ["M9", 317.686, 150.590],
  ["M9", 317.686, 155.590],
  ["M9", 317.686, 160.590],
  ["M9", 317.686, 165.590],
]
