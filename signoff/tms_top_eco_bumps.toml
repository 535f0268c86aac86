# Bump source points of tms_top, written by flow/tms_top/bumps.tcl from the grid of 6_final.odb.
# 8 by 4 bumps at a 50 um pitch, pads 20 um wide.
[power]
sources.VDD = [
  ["M9", 13.940, 5.590],
  ["M9", 13.940, 10.590],
  ["M9", 13.940, 15.590],
  ["M9", 13.940, 20.590],
  ["M9", 19.940, 5.590],
  ["M9", 19.940, 10.590],
  ["M9", 19.940, 15.590],
  ["M9", 19.940, 20.590],
  ["M9", 25.940, 5.590],
  ["M9", 25.940, 10.590],
  ["M9", 25.940, 15.590],
  ["M9", 25.940, 20.590],
  ["M9", 31.940, 5.590],
  ["M9", 31.940, 10.590],
  ["M9", 31.940, 15.590],
  ["M9", 31.940, 20.590],
  ["M9", 115.940, 5.590],
  ["M9", 115.940, 10.590],
  ["M9", 115.940, 15.590],
  ["M9", 115.940, 20.590],
  ["M9", 121.940, 5.590],
  ["M9", 121.940, 10.590],
  ["M9", 121.940, 15.590],
  ["M9", 121.940, 20.590],
  ["M9", 127.940, 5.590],
  ["M9", 127.940, 10.590],
  ["M9", 127.940, 15.590],
  ["M9", 127.940, 20.590],
  ["M9", 217.940, 5.590],
  ["M9", 217.940, 10.590],
  ["M9", 217.940, 15.590],
  ["M9", 217.940, 20.590],
  ["M9", 223.940, 5.590],
  ["M9", 223.940, 10.590],
  ["M9", 223.940, 15.590],
  ["M9", 223.940, 20.590],
  ["M9", 229.940, 5.590],
  ["M9", 229.940, 10.590],
  ["M9", 229.940, 15.590],
  ["M9", 229.940, 20.590],
  ["M9", 313.940, 5.590],
  ["M9", 313.940, 10.590],
  ["M9", 313.940, 15.590],
  ["M9", 313.940, 20.590],
  ["M9", 319.940, 5.590],
  ["M9", 319.940, 10.590],
  ["M9", 319.940, 15.590],
  ["M9", 319.940, 20.590],
  ["M9", 325.940, 5.590],
  ["M9", 325.940, 10.590],
  ["M9", 325.940, 15.590],
  ["M9", 325.940, 20.590],
  ["M9", 331.940, 5.590],
  ["M9", 331.940, 10.590],
  ["M9", 331.940, 15.590],
  ["M9", 331.940, 20.590],
  ["M9", 67.940, 50.590],
  ["M9", 67.940, 55.590],
  ["M9", 67.940, 60.590],
  ["M9", 67.940, 65.590],
  ["M9", 67.940, 70.590],
  ["M9", 73.940, 50.590],
  ["M9", 73.940, 55.590],
  ["M9", 73.940, 60.590],
  ["M9", 73.940, 65.590],
  ["M9", 73.940, 70.590],
  ["M9", 79.940, 50.590],
  ["M9", 79.940, 55.590],
  ["M9", 79.940, 60.590],
  ["M9", 79.940, 65.590],
  ["M9", 79.940, 70.590],
  ["M9", 163.940, 50.590],
  ["M9", 163.940, 55.590],
  ["M9", 163.940, 60.590],
  ["M9", 163.940, 65.590],
  ["M9", 163.940, 70.590],
  ["M9", 169.940, 50.590],
  ["M9", 169.940, 55.590],
  ["M9", 169.940, 60.590],
  ["M9", 169.940, 65.590],
  ["M9", 169.940, 70.590],
  ["M9", 175.940, 50.590],
  ["M9", 175.940, 55.590],
  ["M9", 175.940, 60.590],
  ["M9", 175.940, 65.590],
  ["M9", 175.940, 70.590],
  ["M9", 181.940, 50.590],
  ["M9", 181.940, 55.590],
  ["M9", 181.940, 60.590],
  ["M9", 181.940, 65.590],
  ["M9", 181.940, 70.590],
  ["M9", 265.940, 50.590],
  ["M9", 265.940, 55.590],
  ["M9", 265.940, 60.590],
  ["M9", 265.940, 65.590],
  ["M9", 265.940, 70.590],
  ["M9", 271.940, 50.590],
  ["M9", 271.940, 55.590],
  ["M9", 271.940, 60.590],
  ["M9", 271.940, 65.590],
  ["M9", 271.940, 70.590],
  ["M9", 277.940, 50.590],
  ["M9", 277.940, 55.590],
  ["M9", 277.940, 60.590],
  ["M9", 277.940, 65.590],
  ["M9", 277.940, 70.590],
  ["M9", 367.940, 50.590],
  ["M9", 367.940, 55.590],
  ["M9", 367.940, 60.590],
  ["M9", 367.940, 65.590],
  ["M9", 367.940, 70.590],
  ["M9", 373.940, 50.590],
  ["M9", 373.940, 55.590],
  ["M9", 373.940, 60.590],
  ["M9", 373.940, 65.590],
  ["M9", 373.940, 70.590],
  ["M9", 379.940, 50.590],
  ["M9", 379.940, 55.590],
  ["M9", 379.940, 60.590],
  ["M9", 379.940, 65.590],
  ["M9", 379.940, 70.590],
  ["M9", 13.940, 100.590],
  ["M9", 13.940, 105.590],
  ["M9", 13.940, 110.590],
  ["M9", 13.940, 115.590],
  ["M9", 13.940, 120.590],
  ["M9", 19.940, 100.590],
  ["M9", 19.940, 105.590],
  ["M9", 19.940, 110.590],
  ["M9", 19.940, 115.590],
  ["M9", 19.940, 120.590],
  ["M9", 25.940, 100.590],
  ["M9", 25.940, 105.590],
  ["M9", 25.940, 110.590],
  ["M9", 25.940, 115.590],
  ["M9", 25.940, 120.590],
  ["M9", 31.940, 100.590],
  ["M9", 31.940, 105.590],
  ["M9", 31.940, 110.590],
  ["M9", 31.940, 115.590],
  ["M9", 31.940, 120.590],
  ["M9", 115.940, 100.590],
  ["M9", 115.940, 105.590],
  ["M9", 115.940, 110.590],
  ["M9", 115.940, 115.590],
  ["M9", 115.940, 120.590],
  ["M9", 121.940, 100.590],
  ["M9", 121.940, 105.590],
  ["M9", 121.940, 110.590],
  ["M9", 121.940, 115.590],
  ["M9", 121.940, 120.590],
  ["M9", 127.940, 100.590],
  ["M9", 127.940, 105.590],
  ["M9", 127.940, 110.590],
  ["M9", 127.940, 115.590],
  ["M9", 127.940, 120.590],
  ["M9", 217.940, 100.590],
  ["M9", 217.940, 105.590],
  ["M9", 217.940, 110.590],
  ["M9", 217.940, 115.590],
  ["M9", 217.940, 120.590],
  ["M9", 223.940, 100.590],
  ["M9", 223.940, 105.590],
  ["M9", 223.940, 110.590],
  ["M9", 223.940, 115.590],
  ["M9", 223.940, 120.590],
  ["M9", 229.940, 100.590],
  ["M9", 229.940, 105.590],
  ["M9", 229.940, 110.590],
  ["M9", 229.940, 115.590],
  ["M9", 229.940, 120.590],
  ["M9", 313.940, 100.590],
  ["M9", 313.940, 105.590],
  ["M9", 313.940, 110.590],
  ["M9", 313.940, 115.590],
  ["M9", 313.940, 120.590],
  ["M9", 319.940, 100.590],
  ["M9", 319.940, 105.590],
  ["M9", 319.940, 110.590],
  ["M9", 319.940, 115.590],
  ["M9", 319.940, 120.590],
  ["M9", 325.940, 100.590],
  ["M9", 325.940, 105.590],
  ["M9", 325.940, 110.590],
  ["M9", 325.940, 115.590],
  ["M9", 325.940, 120.590],
  ["M9", 331.940, 100.590],
  ["M9", 331.940, 105.590],
  ["M9", 331.940, 110.590],
  ["M9", 331.940, 115.590],
  ["M9", 331.940, 120.590],
  ["M9", 67.940, 150.590],
  ["M9", 67.940, 155.590],
  ["M9", 67.940, 160.590],
  ["M9", 67.940, 165.590],
  ["M9", 73.940, 150.590],
  ["M9", 73.940, 155.590],
  ["M9", 73.940, 160.590],
  ["M9", 73.940, 165.590],
  ["M9", 79.940, 150.590],
  ["M9", 79.940, 155.590],
  ["M9", 79.940, 160.590],
  ["M9", 79.940, 165.590],
  ["M9", 163.940, 150.590],
  ["M9", 163.940, 155.590],
  ["M9", 163.940, 160.590],
  ["M9", 163.940, 165.590],
  ["M9", 169.940, 150.590],
  ["M9", 169.940, 155.590],
  ["M9", 169.940, 160.590],
  ["M9", 169.940, 165.590],
  ["M9", 175.940, 150.590],
  ["M9", 175.940, 155.590],
  ["M9", 175.940, 160.590],
  ["M9", 175.940, 165.590],
  ["M9", 181.940, 150.590],
  ["M9", 181.940, 155.590],
  ["M9", 181.940, 160.590],
  ["M9", 181.940, 165.590],
  ["M9", 265.940, 150.590],
  ["M9", 265.940, 155.590],
  ["M9", 265.940, 160.590],
  ["M9", 265.940, 165.590],
  ["M9", 271.940, 150.590],
  ["M9", 271.940, 155.590],
  ["M9", 271.940, 160.590],
  ["M9", 271.940, 165.590],
  ["M9", 277.940, 150.590],
  ["M9", 277.940, 155.590],
  ["M9", 277.940, 160.590],
  ["M9", 277.940, 165.590],
  ["M9", 367.940, 150.590],
  ["M9", 367.940, 155.590],
  ["M9", 367.940, 160.590],
  ["M9", 367.940, 165.590],
  ["M9", 373.940, 150.590],
  ["M9", 373.940, 155.590],
  ["M9", 373.940, 160.590],
  ["M9", 373.940, 165.590],
  ["M9", 379.940, 150.590],
  ["M9", 379.940, 155.590],
  ["M9", 379.940, 160.590],
  ["M9", 379.940, 165.590],
]
sources.VSS = [
  ["M9", 64.940, 5.590],
  ["M9", 64.940, 10.590],
  ["M9", 64.940, 15.590],
  ["M9", 64.940, 20.590],
  ["M9", 70.940, 5.590],
  ["M9", 70.940, 10.590],
  ["M9", 70.940, 15.590],
  ["M9", 70.940, 20.590],
  ["M9", 76.940, 5.590],
  ["M9", 76.940, 10.590],
  ["M9", 76.940, 15.590],
  ["M9", 76.940, 20.590],
  ["M9", 82.940, 5.590],
  ["M9", 82.940, 10.590],
  ["M9", 82.940, 15.590],
  ["M9", 82.940, 20.590],
  ["M9", 166.940, 5.590],
  ["M9", 166.940, 10.590],
  ["M9", 166.940, 15.590],
  ["M9", 166.940, 20.590],
  ["M9", 172.940, 5.590],
  ["M9", 172.940, 10.590],
  ["M9", 172.940, 15.590],
  ["M9", 172.940, 20.590],
  ["M9", 178.940, 5.590],
  ["M9", 178.940, 10.590],
  ["M9", 178.940, 15.590],
  ["M9", 178.940, 20.590],
  ["M9", 268.940, 5.590],
  ["M9", 268.940, 10.590],
  ["M9", 268.940, 15.590],
  ["M9", 268.940, 20.590],
  ["M9", 274.940, 5.590],
  ["M9", 274.940, 10.590],
  ["M9", 274.940, 15.590],
  ["M9", 274.940, 20.590],
  ["M9", 280.940, 5.590],
  ["M9", 280.940, 10.590],
  ["M9", 280.940, 15.590],
  ["M9", 280.940, 20.590],
  ["M9", 364.940, 5.590],
  ["M9", 364.940, 10.590],
  ["M9", 364.940, 15.590],
  ["M9", 364.940, 20.590],
  ["M9", 370.940, 5.590],
  ["M9", 370.940, 10.590],
  ["M9", 370.940, 15.590],
  ["M9", 370.940, 20.590],
  ["M9", 376.940, 5.590],
  ["M9", 376.940, 10.590],
  ["M9", 376.940, 15.590],
  ["M9", 376.940, 20.590],
  ["M9", 382.940, 5.590],
  ["M9", 382.940, 10.590],
  ["M9", 382.940, 15.590],
  ["M9", 382.940, 20.590],
  ["M9", 16.940, 50.590],
  ["M9", 16.940, 55.590],
  ["M9", 16.940, 60.590],
  ["M9", 16.940, 65.590],
  ["M9", 16.940, 70.590],
  ["M9", 22.940, 50.590],
  ["M9", 22.940, 55.590],
  ["M9", 22.940, 60.590],
  ["M9", 22.940, 65.590],
  ["M9", 22.940, 70.590],
  ["M9", 28.940, 50.590],
  ["M9", 28.940, 55.590],
  ["M9", 28.940, 60.590],
  ["M9", 28.940, 65.590],
  ["M9", 28.940, 70.590],
  ["M9", 118.940, 50.590],
  ["M9", 118.940, 55.590],
  ["M9", 118.940, 60.590],
  ["M9", 118.940, 65.590],
  ["M9", 118.940, 70.590],
  ["M9", 124.940, 50.590],
  ["M9", 124.940, 55.590],
  ["M9", 124.940, 60.590],
  ["M9", 124.940, 65.590],
  ["M9", 124.940, 70.590],
  ["M9", 130.940, 50.590],
  ["M9", 130.940, 55.590],
  ["M9", 130.940, 60.590],
  ["M9", 130.940, 65.590],
  ["M9", 130.940, 70.590],
  ["M9", 214.940, 50.590],
  ["M9", 214.940, 55.590],
  ["M9", 214.940, 60.590],
  ["M9", 214.940, 65.590],
  ["M9", 214.940, 70.590],
  ["M9", 220.940, 50.590],
  ["M9", 220.940, 55.590],
  ["M9", 220.940, 60.590],
  ["M9", 220.940, 65.590],
  ["M9", 220.940, 70.590],
  ["M9", 226.940, 50.590],
  ["M9", 226.940, 55.590],
  ["M9", 226.940, 60.590],
  ["M9", 226.940, 65.590],
  ["M9", 226.940, 70.590],
  ["M9", 232.940, 50.590],
  ["M9", 232.940, 55.590],
  ["M9", 232.940, 60.590],
  ["M9", 232.940, 65.590],
  ["M9", 232.940, 70.590],
  ["M9", 316.940, 50.590],
  ["M9", 316.940, 55.590],
  ["M9", 316.940, 60.590],
  ["M9", 316.940, 65.590],
  ["M9", 316.940, 70.590],
  ["M9", 322.940, 50.590],
  ["M9", 322.940, 55.590],
  ["M9", 322.940, 60.590],
  ["M9", 322.940, 65.590],
  ["M9", 322.940, 70.590],
  ["M9", 328.940, 50.590],
  ["M9", 328.940, 55.590],
  ["M9", 328.940, 60.590],
  ["M9", 328.940, 65.590],
  ["M9", 328.940, 70.590],
  ["M9", 64.940, 100.590],
  ["M9", 64.940, 105.590],
  ["M9", 64.940, 110.590],
  ["M9", 64.940, 115.590],
  ["M9", 64.940, 120.590],
  ["M9", 70.940, 100.590],
  ["M9", 70.940, 105.590],
  ["M9", 70.940, 110.590],
  ["M9", 70.940, 115.590],
  ["M9", 70.940, 120.590],
  ["M9", 76.940, 100.590],
  ["M9", 76.940, 105.590],
  ["M9", 76.940, 110.590],
  ["M9", 76.940, 115.590],
  ["M9", 76.940, 120.590],
  ["M9", 82.940, 100.590],
  ["M9", 82.940, 105.590],
  ["M9", 82.940, 110.590],
  ["M9", 82.940, 115.590],
  ["M9", 82.940, 120.590],
  ["M9", 166.940, 100.590],
  ["M9", 166.940, 105.590],
  ["M9", 166.940, 110.590],
  ["M9", 166.940, 115.590],
  ["M9", 166.940, 120.590],
  ["M9", 172.940, 100.590],
  ["M9", 172.940, 105.590],
  ["M9", 172.940, 110.590],
  ["M9", 172.940, 115.590],
  ["M9", 172.940, 120.590],
  ["M9", 178.940, 100.590],
  ["M9", 178.940, 105.590],
  ["M9", 178.940, 110.590],
  ["M9", 178.940, 115.590],
  ["M9", 178.940, 120.590],
  ["M9", 268.940, 100.590],
  ["M9", 268.940, 105.590],
  ["M9", 268.940, 110.590],
  ["M9", 268.940, 115.590],
  ["M9", 268.940, 120.590],
  ["M9", 274.940, 100.590],
  ["M9", 274.940, 105.590],
  ["M9", 274.940, 110.590],
  ["M9", 274.940, 115.590],
  ["M9", 274.940, 120.590],
  ["M9", 280.940, 100.590],
  ["M9", 280.940, 105.590],
  ["M9", 280.940, 110.590],
  ["M9", 280.940, 115.590],
  ["M9", 280.940, 120.590],
  ["M9", 364.940, 100.590],
  ["M9", 364.940, 105.590],
  ["M9", 364.940, 110.590],
  ["M9", 364.940, 115.590],
  ["M9", 364.940, 120.590],
  ["M9", 370.940, 100.590],
  ["M9", 370.940, 105.590],
  ["M9", 370.940, 110.590],
  ["M9", 370.940, 115.590],
  ["M9", 370.940, 120.590],
  ["M9", 376.940, 100.590],
  ["M9", 376.940, 105.590],
  ["M9", 376.940, 110.590],
  ["M9", 376.940, 115.590],
  ["M9", 376.940, 120.590],
  ["M9", 382.940, 100.590],
  ["M9", 382.940, 105.590],
  ["M9", 382.940, 110.590],
  ["M9", 382.940, 115.590],
  ["M9", 382.940, 120.590],
  ["M9", 16.940, 150.590],
  ["M9", 16.940, 155.590],
  ["M9", 16.940, 160.590],
  ["M9", 16.940, 165.590],
  ["M9", 22.940, 150.590],
  ["M9", 22.940, 155.590],
  ["M9", 22.940, 160.590],
  ["M9", 22.940, 165.590],
  ["M9", 28.940, 150.590],
  ["M9", 28.940, 155.590],
  ["M9", 28.940, 160.590],
  ["M9", 28.940, 165.590],
  ["M9", 118.940, 150.590],
  ["M9", 118.940, 155.590],
  ["M9", 118.940, 160.590],
  ["M9", 118.940, 165.590],
  ["M9", 124.940, 150.590],
  ["M9", 124.940, 155.590],
  ["M9", 124.940, 160.590],
  ["M9", 124.940, 165.590],
  ["M9", 130.940, 150.590],
  ["M9", 130.940, 155.590],
  ["M9", 130.940, 160.590],
  ["M9", 130.940, 165.590],
  ["M9", 214.940, 150.590],
  ["M9", 214.940, 155.590],
  ["M9", 214.940, 160.590],
  ["M9", 214.940, 165.590],
  ["M9", 220.940, 150.590],
  ["M9", 220.940, 155.590],
  ["M9", 220.940, 160.590],
  ["M9", 220.940, 165.590],
  ["M9", 226.940, 150.590],
  ["M9", 226.940, 155.590],
  ["M9", 226.940, 160.590],
  ["M9", 226.940, 165.590],
  ["M9", 232.940, 150.590],
  ["M9", 232.940, 155.590],
  ["M9", 232.940, 160.590],
  ["M9", 232.940, 165.590],
  ["M9", 316.940, 150.590],
  ["M9", 316.940, 155.590],
  ["M9", 316.940, 160.590],
  ["M9", 316.940, 165.590],
  ["M9", 322.940, 150.590],
  ["M9", 322.940, 155.590],
  ["M9", 322.940, 160.590],
  ["M9", 322.940, 165.590],
  ["M9", 328.940, 150.590],
  ["M9", 328.940, 155.590],
  ["M9", 328.940, 160.590],
  ["M9", 328.940, 165.590],
]
