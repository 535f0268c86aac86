# Bump source points of tms_top, written by flow/tms_top/bumps.tcl from the grid of 2_floorplan.odb.
# 8 by 3 bumps at a 50 um pitch, pads 20 um wide.
[power]
sources.VDD = [
  ["M9", 30.186, 19.110],
  ["M9", 30.186, 24.110],
  ["M9", 30.186, 29.110],
  ["M9", 30.186, 34.110],
  ["M9", 30.186, 39.110],
  ["M9", 25.186, 19.110],
  ["M9", 25.186, 24.110],
  ["M9", 25.186, 29.110],
  ["M9", 25.186, 34.110],
  ["M9", 25.186, 39.110],
  ["M9", 20.186, 19.110],
  ["M9", 20.186, 24.110],
  ["M9", 20.186, 29.110],
  ["M9", 20.186, 34.110],
  ["M9", 20.186, 39.110],
  ["M9", 15.186, 19.110],
  ["M9", 15.186, 24.110],
  ["M9", 15.186, 29.110],
  ["M9", 15.186, 34.110],
  ["M9", 15.186, 39.110],
  ["M9", 130.186, 19.110],
  ["M9", 130.186, 24.110],
  ["M9", 130.186, 29.110],
  ["M9", 130.186, 34.110],
  ["M9", 130.186, 39.110],
  ["M9", 125.186, 19.110],
  ["M9", 125.186, 24.110],
  ["M9", 125.186, 29.110],
  ["M9", 125.186, 34.110],
  ["M9", 125.186, 39.110],
  ["M9", 120.186, 19.110],
  ["M9", 120.186, 24.110],
  ["M9", 120.186, 29.110],
  ["M9", 120.186, 34.110],
  ["M9", 120.186, 39.110],
  ["M9", 115.186, 19.110],
  ["M9", 115.186, 24.110],
  ["M9", 115.186, 29.110],
  ["M9", 115.186, 34.110],
  ["M9", 115.186, 39.110],
  ["M9", 230.186, 19.110],
  ["M9", 230.186, 24.110],
  ["M9", 230.186, 29.110],
  ["M9", 230.186, 34.110],
  ["M9", 230.186, 39.110],
  ["M9", 225.186, 19.110],
  ["M9", 225.186, 24.110],
  ["M9", 225.186, 29.110],
  ["M9", 225.186, 34.110],
  ["M9", 225.186, 39.110],
  ["M9", 220.186, 19.110],
  ["M9", 220.186, 24.110],
  ["M9", 220.186, 29.110],
  ["M9", 220.186, 34.110],
  ["M9", 220.186, 39.110],
  ["M9", 215.186, 19.110],
  ["M9", 215.186, 24.110],
  ["M9", 215.186, 29.110],
  ["M9", 215.186, 34.110],
  ["M9", 215.186, 39.110],
  ["M9", 330.186, 19.110],
  ["M9", 330.186, 24.110],
  ["M9", 330.186, 29.110],
  ["M9", 330.186, 34.110],
  ["M9", 330.186, 39.110],
  ["M9", 325.186, 19.110],
  ["M9", 325.186, 24.110],
  ["M9", 325.186, 29.110],
  ["M9", 325.186, 34.110],
  ["M9", 325.186, 39.110],
  ["M9", 320.186, 19.110],
  ["M9", 320.186, 24.110],
  ["M9", 320.186, 29.110],
  ["M9", 320.186, 34.110],
  ["M9", 320.186, 39.110],
  ["M9", 315.186, 19.110],
  ["M9", 315.186, 24.110],
  ["M9", 315.186, 29.110],
  ["M9", 315.186, 34.110],
  ["M9", 315.186, 39.110],
  ["M9", 80.186, 69.110],
  ["M9", 80.186, 74.110],
  ["M9", 80.186, 79.110],
  ["M9", 80.186, 84.110],
  ["M9", 80.186, 89.110],
  ["M9", 75.186, 69.110],
  ["M9", 75.186, 74.110],
  ["M9", 75.186, 79.110],
  ["M9", 75.186, 84.110],
  ["M9", 75.186, 89.110],
  ["M9", 70.186, 69.110],
  ["M9", 70.186, 74.110],
  ["M9", 70.186, 79.110],
  ["M9", 70.186, 84.110],
  ["M9", 70.186, 89.110],
  ["M9", 65.186, 69.110],
  ["M9", 65.186, 74.110],
  ["M9", 65.186, 79.110],
  ["M9", 65.186, 84.110],
  ["M9", 65.186, 89.110],
  ["M9", 180.186, 69.110],
  ["M9", 180.186, 74.110],
  ["M9", 180.186, 79.110],
  ["M9", 180.186, 84.110],
  ["M9", 180.186, 89.110],
  ["M9", 175.186, 69.110],
  ["M9", 175.186, 74.110],
  ["M9", 175.186, 79.110],
  ["M9", 175.186, 84.110],
  ["M9", 175.186, 89.110],
  ["M9", 170.186, 69.110],
  ["M9", 170.186, 74.110],
  ["M9", 170.186, 79.110],
  ["M9", 170.186, 84.110],
  ["M9", 170.186, 89.110],
  ["M9", 165.186, 69.110],
  ["M9", 165.186, 74.110],
  ["M9", 165.186, 79.110],
  ["M9", 165.186, 84.110],
  ["M9", 165.186, 89.110],
  ["M9", 280.186, 69.110],
  ["M9", 280.186, 74.110],
  ["M9", 280.186, 79.110],
  ["M9", 280.186, 84.110],
  ["M9", 280.186, 89.110],
  ["M9", 275.186, 69.110],
  ["M9", 275.186, 74.110],
  ["M9", 275.186, 79.110],
  ["M9", 275.186, 84.110],
  ["M9", 275.186, 89.110],
  ["M9", 270.186, 69.110],
  ["M9", 270.186, 74.110],
  ["M9", 270.186, 79.110],
  ["M9", 270.186, 84.110],
  ["M9", 270.186, 89.110],
  ["M9", 265.186, 69.110],
  ["M9", 265.186, 74.110],
  ["M9", 265.186, 79.110],
  ["M9", 265.186, 84.110],
  ["M9", 265.186, 89.110],
  ["M9", 380.186, 69.110],
  ["M9", 380.186, 74.110],
  ["M9", 380.186, 79.110],
  ["M9", 380.186, 84.110],
  ["M9", 380.186, 89.110],
  ["M9", 375.186, 69.110],
  ["M9", 375.186, 74.110],
  ["M9", 375.186, 79.110],
  ["M9", 375.186, 84.110],
  ["M9", 375.186, 89.110],
  ["M9", 370.186, 69.110],
  ["M9", 370.186, 74.110],
  ["M9", 370.186, 79.110],
  ["M9", 370.186, 84.110],
  ["M9", 370.186, 89.110],
  ["M9", 365.186, 69.110],
  ["M9", 365.186, 74.110],
  ["M9", 365.186, 79.110],
  ["M9", 365.186, 84.110],
  ["M9", 365.186, 89.110],
  ["M9", 30.186, 119.110],
  ["M9", 30.186, 124.110],
  ["M9", 30.186, 129.110],
  ["M9", 30.186, 134.110],
  ["M9", 30.186, 139.110],
  ["M9", 25.186, 119.110],
  ["M9", 25.186, 124.110],
  ["M9", 25.186, 129.110],
  ["M9", 25.186, 134.110],
  ["M9", 25.186, 139.110],
  ["M9", 20.186, 119.110],
  ["M9", 20.186, 124.110],
  ["M9", 20.186, 129.110],
  ["M9", 20.186, 134.110],
  ["M9", 20.186, 139.110],
  ["M9", 15.186, 119.110],
  ["M9", 15.186, 124.110],
  ["M9", 15.186, 129.110],
  ["M9", 15.186, 134.110],
  ["M9", 15.186, 139.110],
  ["M9", 130.186, 119.110],
  ["M9", 130.186, 124.110],
  ["M9", 130.186, 129.110],
  ["M9", 130.186, 134.110],
  ["M9", 130.186, 139.110],
  ["M9", 125.186, 119.110],
  ["M9", 125.186, 124.110],
  ["M9", 125.186, 129.110],
  ["M9", 125.186, 134.110],
  ["M9", 125.186, 139.110],
  ["M9", 120.186, 119.110],
  ["M9", 120.186, 124.110],
  ["M9", 120.186, 129.110],
  ["M9", 120.186, 134.110],
  ["M9", 120.186, 139.110],
  ["M9", 115.186, 119.110],
  ["M9", 115.186, 124.110],
  ["M9", 115.186, 129.110],
  ["M9", 115.186, 134.110],
  ["M9", 115.186, 139.110],
  ["M9", 230.186, 119.110],
  ["M9", 230.186, 124.110],
  ["M9", 230.186, 129.110],
  ["M9", 230.186, 134.110],
  ["M9", 230.186, 139.110],
  ["M9", 225.186, 119.110],
  ["M9", 225.186, 124.110],
  ["M9", 225.186, 129.110],
  ["M9", 225.186, 134.110],
  ["M9", 225.186, 139.110],
  ["M9", 220.186, 119.110],
  ["M9", 220.186, 124.110],
  ["M9", 220.186, 129.110],
  ["M9", 220.186, 134.110],
  ["M9", 220.186, 139.110],
  ["M9", 215.186, 119.110],
  ["M9", 215.186, 124.110],
  ["M9", 215.186, 129.110],
  ["M9", 215.186, 134.110],
  ["M9", 215.186, 139.110],
  ["M9", 330.186, 119.110],
  ["M9", 330.186, 124.110],
  ["M9", 330.186, 129.110],
  ["M9", 330.186, 134.110],
  ["M9", 330.186, 139.110],
  ["M9", 325.186, 119.110],
  ["M9", 325.186, 124.110],
  ["M9", 325.186, 129.110],
  ["M9", 325.186, 134.110],
  ["M9", 325.186, 139.110],
  ["M9", 320.186, 119.110],
  ["M9", 320.186, 124.110],
  ["M9", 320.186, 129.110],
  ["M9", 320.186, 134.110],
  ["M9", 320.186, 139.110],
  ["M9", 315.186, 119.110],
  ["M9", 315.186, 124.110],
  ["M9", 315.186, 129.110],
  ["M9", 315.186, 134.110],
  ["M9", 315.186, 139.110],
]
sources.VSS = [
  ["M9", 82.686, 19.110],
  ["M9", 82.686, 24.110],
  ["M9", 82.686, 29.110],
  ["M9", 82.686, 34.110],
  ["M9", 82.686, 39.110],
  ["M9", 77.686, 19.110],
  ["M9", 77.686, 24.110],
  ["M9", 77.686, 29.110],
  ["M9", 77.686, 34.110],
  ["M9", 77.686, 39.110],
  ["M9", 72.686, 19.110],
  ["M9", 72.686, 24.110],
  ["M9", 72.686, 29.110],
  ["M9", 72.686, 34.110],
  ["M9", 72.686, 39.110],
  ["M9", 67.686, 19.110],
  ["M9", 67.686, 24.110],
  ["M9", 67.686, 29.110],
  ["M9", 67.686, 34.110],
  ["M9", 67.686, 39.110],
  ["M9", 182.686, 19.110],
  ["M9", 182.686, 24.110],
  ["M9", 182.686, 29.110],
  ["M9", 182.686, 34.110],
  ["M9", 182.686, 39.110],
  ["M9", 177.686, 19.110],
  ["M9", 177.686, 24.110],
  ["M9", 177.686, 29.110],
  ["M9", 177.686, 34.110],
  ["M9", 177.686, 39.110],
  ["M9", 172.686, 19.110],
  ["M9", 172.686, 24.110],
  ["M9", 172.686, 29.110],
  ["M9", 172.686, 34.110],
  ["M9", 172.686, 39.110],
  ["M9", 167.686, 19.110],
  ["M9", 167.686, 24.110],
  ["M9", 167.686, 29.110],
  ["M9", 167.686, 34.110],
  ["M9", 167.686, 39.110],
  ["M9", 282.686, 19.110],
  ["M9", 282.686, 24.110],
  ["M9", 282.686, 29.110],
  ["M9", 282.686, 34.110],
  ["M9", 282.686, 39.110],
  ["M9", 277.686, 19.110],
  ["M9", 277.686, 24.110],
  ["M9", 277.686, 29.110],
  ["M9", 277.686, 34.110],
  ["M9", 277.686, 39.110],
  ["M9", 272.686, 19.110],
  ["M9", 272.686, 24.110],
  ["M9", 272.686, 29.110],
  ["M9", 272.686, 34.110],
  ["M9", 272.686, 39.110],
  ["M9", 267.686, 19.110],
  ["M9", 267.686, 24.110],
  ["M9", 267.686, 29.110],
  ["M9", 267.686, 34.110],
  ["M9", 267.686, 39.110],
  ["M9", 382.686, 19.110],
  ["M9", 382.686, 24.110],
  ["M9", 382.686, 29.110],
  ["M9", 382.686, 34.110],
  ["M9", 382.686, 39.110],
  ["M9", 377.686, 19.110],
  ["M9", 377.686, 24.110],
  ["M9", 377.686, 29.110],
  ["M9", 377.686, 34.110],
  ["M9", 377.686, 39.110],
  ["M9", 372.686, 19.110],
  ["M9", 372.686, 24.110],
  ["M9", 372.686, 29.110],
  ["M9", 372.686, 34.110],
  ["M9", 372.686, 39.110],
  ["M9", 367.686, 19.110],
  ["M9", 367.686, 24.110],
  ["M9", 367.686, 29.110],
  ["M9", 367.686, 34.110],
  ["M9", 367.686, 39.110],
  ["M9", 32.686, 69.110],
  ["M9", 32.686, 74.110],
  ["M9", 32.686, 79.110],
  ["M9", 32.686, 84.110],
  ["M9", 32.686, 89.110],
  ["M9", 27.686, 69.110],
  ["M9", 27.686, 74.110],
  ["M9", 27.686, 79.110],
  ["M9", 27.686, 84.110],
  ["M9", 27.686, 89.110],
  ["M9", 22.686, 69.110],
  ["M9", 22.686, 74.110],
  ["M9", 22.686, 79.110],
  ["M9", 22.686, 84.110],
  ["M9", 22.686, 89.110],
  ["M9", 17.686, 69.110],
  ["M9", 17.686, 74.110],
  ["M9", 17.686, 79.110],
  ["M9", 17.686, 84.110],
  ["M9", 17.686, 89.110],
  ["M9", 132.686, 69.110],
  ["M9", 132.686, 74.110],
  ["M9", 132.686, 79.110],
  ["M9", 132.686, 84.110],
  ["M9", 132.686, 89.110],
  ["M9", 127.686, 69.110],
  ["M9", 127.686, 74.110],
  ["M9", 127.686, 79.110],
  ["M9", 127.686, 84.110],
  ["M9", 127.686, 89.110],
  ["M9", 122.686, 69.110],
  ["M9", 122.686, 74.110],
  ["M9", 122.686, 79.110],
  ["M9", 122.686, 84.110],
  ["M9", 122.686, 89.110],
  ["M9", 117.686, 69.110],
  ["M9", 117.686, 74.110],
  ["M9", 117.686, 79.110],
  ["M9", 117.686, 84.110],
  ["M9", 117.686, 89.110],
  ["M9", 232.686, 69.110],
  ["M9", 232.686, 74.110],
  ["M9", 232.686, 79.110],
  ["M9", 232.686, 84.110],
  ["M9", 232.686, 89.110],
  ["M9", 227.686, 69.110],
  ["M9", 227.686, 74.110],
  ["M9", 227.686, 79.110],
  ["M9", 227.686, 84.110],
  ["M9", 227.686, 89.110],
  ["M9", 222.686, 69.110],
  ["M9", 222.686, 74.110],
  ["M9", 222.686, 79.110],
  ["M9", 222.686, 84.110],
  ["M9", 222.686, 89.110],
  ["M9", 217.686, 69.110],
  ["M9", 217.686, 74.110],
  ["M9", 217.686, 79.110],
  ["M9", 217.686, 84.110],
  ["M9", 217.686, 89.110],
  ["M9", 332.686, 69.110],
  ["M9", 332.686, 74.110],
  ["M9", 332.686, 79.110],
  ["M9", 332.686, 84.110],
  ["M9", 332.686, 89.110],
  ["M9", 327.686, 69.110],
  ["M9", 327.686, 74.110],
  ["M9", 327.686, 79.110],
  ["M9", 327.686, 84.110],
  ["M9", 327.686, 89.110],
  ["M9", 322.686, 69.110],
  ["M9", 322.686, 74.110],
  ["M9", 322.686, 79.110],
  ["M9", 322.686, 84.110],
  ["M9", 322.686, 89.110],
  ["M9", 317.686, 69.110],
  ["M9", 317.686, 74.110],
  ["M9", 317.686, 79.110],
  ["M9", 317.686, 84.110],
  ["M9", 317.686, 89.110],
  ["M9", 82.686, 119.110],
  ["M9", 82.686, 124.110],
  ["M9", 82.686, 129.110],
  ["M9", 82.686, 134.110],
  ["M9", 82.686, 139.110],
  ["M9", 77.686, 119.110],
  ["M9", 77.686, 124.110],
  ["M9", 77.686, 129.110],
  ["M9", 77.686, 134.110],
  ["M9", 77.686, 139.110],
  ["M9", 72.686, 119.110],
  ["M9", 72.686, 124.110],
  ["M9", 72.686, 129.110],
  ["M9", 72.686, 134.110],
  ["M9", 72.686, 139.110],
  ["M9", 67.686, 119.110],
  ["M9", 67.686, 124.110],
  ["M9", 67.686, 129.110],
  ["M9", 67.686, 134.110],
  ["M9", 67.686, 139.110],
  ["M9", 182.686, 119.110],
  ["M9", 182.686, 124.110],
  ["M9", 182.686, 129.110],
  ["M9", 182.686, 134.110],
  ["M9", 182.686, 139.110],
  ["M9", 177.686, 119.110],
  ["M9", 177.686, 124.110],
  ["M9", 177.686, 129.110],
  ["M9", 177.686, 134.110],
  ["M9", 177.686, 139.110],
  ["M9", 172.686, 119.110],
  ["M9", 172.686, 124.110],
  ["M9", 172.686, 129.110],
  ["M9", 172.686, 134.110],
  ["M9", 172.686, 139.110],
  ["M9", 167.686, 119.110],
  ["M9", 167.686, 124.110],
  ["M9", 167.686, 129.110],
  ["M9", 167.686, 134.110],
  ["M9", 167.686, 139.110],
  ["M9", 282.686, 119.110],
  ["M9", 282.686, 124.110],
  ["M9", 282.686, 129.110],
  ["M9", 282.686, 134.110],
  ["M9", 282.686, 139.110],
  ["M9", 277.686, 119.110],
  ["M9", 277.686, 124.110],
  ["M9", 277.686, 129.110],
  ["M9", 277.686, 134.110],
  ["M9", 277.686, 139.110],
  ["M9", 272.686, 119.110],
  ["M9", 272.686, 124.110],
  ["M9", 272.686, 129.110],
  ["M9", 272.686, 134.110],
  ["M9", 272.686, 139.110],
  ["M9", 267.686, 119.110],
  ["M9", 267.686, 124.110],
  ["M9", 267.686, 129.110],
  ["M9", 267.686, 134.110],
  ["M9", 267.686, 139.110],
  ["M9", 382.686, 119.110],
  ["M9", 382.686, 124.110],
  ["M9", 382.686, 129.110],
  ["M9", 382.686, 134.110],
  ["M9", 382.686, 139.110],
  ["M9", 377.686, 119.110],
  ["M9", 377.686, 124.110],
  ["M9", 377.686, 129.110],
  ["M9", 377.686, 134.110],
  ["M9", 377.686, 139.110],
  ["M9", 372.686, 119.110],
  ["M9", 372.686, 124.110],
  ["M9", 372.686, 129.110],
  ["M9", 372.686, 134.110],
  ["M9", 372.686, 139.110],
  ["M9", 367.686, 119.110],
  ["M9", 367.686, 124.110],
  ["M9", 367.686, 129.110],
  ["M9", 367.686, 134.110],
  ["M9", 367.686, 139.110],
]
