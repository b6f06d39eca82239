# Written by flow/cdeq_top/bumps.tcl from the power grid of 2_floorplan.odb.
# 13 VDD and 14 VSS bumps of a 7 x 4 array at 50 um, 1 left out under the keep-out, 16 um pads,
# points on the M9 straps under each pad.
[power]
sources.VDD = [
  ["M9", 29.863, 17.002],
  ["M9", 29.863, 22.335],
  ["M9", 29.863, 27.668],
  ["M9", 23.613, 17.002],
  ["M9", 23.613, 22.335],
  ["M9", 23.613, 27.668],
  ["M9", 17.363, 17.002],
  ["M9", 17.363, 22.335],
  ["M9", 17.363, 27.668],
  ["M9", 129.863, 17.002],
  ["M9", 129.863, 22.335],
  ["M9", 129.863, 27.668],
  ["M9", 123.613, 17.002],
  ["M9", 123.613, 22.335],
  ["M9", 123.613, 27.668],
  ["M9", 117.363, 17.002],
  ["M9", 117.363, 22.335],
  ["M9", 117.363, 27.668],
  ["M9", 229.863, 17.002],
  ["M9", 229.863, 22.335],
  ["M9", 229.863, 27.668],
  ["M9", 223.613, 17.002],
  ["M9", 223.613, 22.335],
  ["M9", 223.613, 27.668],
  ["M9", 217.363, 17.002],
  ["M9", 217.363, 22.335],
  ["M9", 217.363, 27.668],
  ["M9", 79.863, 67.002],
  ["M9", 79.863, 72.335],
  ["M9", 79.863, 77.668],
  ["M9", 73.613, 67.002],
  ["M9", 73.613, 72.335],
  ["M9", 73.613, 77.668],
  ["M9", 67.363, 67.002],
  ["M9", 67.363, 72.335],
  ["M9", 67.363, 77.668],
  ["M9", 179.863, 67.002],
  ["M9", 179.863, 72.335],
  ["M9", 179.863, 77.668],
  ["M9", 173.613, 67.002],
  ["M9", 173.613, 72.335],
  ["M9", 173.613, 77.668],
  ["M9", 167.363, 67.002],
  ["M9", 167.363, 72.335],
  ["M9", 167.363, 77.668],
  ["M9", 279.863, 67.002],
  ["M9", 279.863, 72.335],
  ["M9", 279.863, 77.668],
  ["M9", 273.613, 67.002],
  ["M9", 273.613, 72.335],
  ["M9", 273.613, 77.668],
  ["M9", 267.363, 67.002],
  ["M9", 267.363, 72.335],
  ["M9", 267.363, 77.668],
  ["M9", 29.863, 117.002],
  ["M9", 29.863, 122.335],
  ["M9", 29.863, 127.668],
  ["M9", 23.613, 117.002],
  ["M9", 23.613, 122.335],
  ["M9", 23.613, 127.668],
  ["M9", 17.363, 117.002],
  ["M9", 17.363, 122.335],
  ["M9", 17.363, 127.668],
  ["M9", 129.863, 117.002],
  ["M9", 129.863, 122.335],
  ["M9", 129.863, 127.668],
  ["M9", 123.613, 117.002],
  ["M9", 123.613, 122.335],
  ["M9", 123.613, 127.668],
  ["M9", 117.363, 117.002],
  ["M9", 117.363, 122.335],
  ["M9", 117.363, 127.668],
  ["M9", 229.863, 117.002],
  ["M9", 229.863, 122.335],
  ["M9", 229.863, 127.668],
  ["M9", 223.613, 117.002],
  ["M9", 223.613, 122.335],
  ["M9", 223.613, 127.668],
  ["M9", 217.363, 117.002],
  ["M9", 217.363, 122.335],
  ["M9", 217.363, 127.668],
  ["M9", 329.863, 117.002],
  ["M9", 329.863, 122.335],
  ["M9", 329.863, 127.668],
  ["M9", 323.613, 117.002],
  ["M9", 323.613, 122.335],
  ["M9", 323.613, 127.668],
  ["M9", 317.363, 117.002],
  ["M9", 317.363, 122.335],
  ["M9", 317.363, 127.668],
  ["M9", 79.863, 167.002],
  ["M9", 79.863, 172.335],
  ["M9", 79.863, 177.668],
  ["M9", 73.613, 167.002],
  ["M9", 73.613, 172.335],
  ["M9", 73.613, 177.668],
  ["M9", 67.363, 167.002],
  ["M9", 67.363, 172.335],
  ["M9", 67.363, 177.668],
  ["M9", 179.863, 167.002],
  ["M9", 179.863, 172.335],
  ["M9", 179.863, 177.668],
  ["M9", 173.613, 167.002],
  ["M9", 173.613, 172.335],
  ["M9", 173.613, 177.668],
  ["M9", 167.363, 167.002],
  ["M9", 167.363, 172.335],
  ["M9", 167.363, 177.668],
  ["M9", 279.863, 167.002],
  ["M9", 279.863, 172.335],
  ["M9", 279.863, 177.668],
  ["M9", 273.613, 167.002],
  ["M9", 273.613, 172.335],
  ["M9", 273.613, 177.668],
  ["M9", 267.363, 167.002],
  ["M9", 267.363, 172.335],
  ["M9", 267.363, 177.668],
]
sources.VSS = [
  ["M9", 82.988, 17.002],
  ["M9", 82.988, 22.335],
  ["M9", 82.988, 27.668],
  ["M9", 76.738, 17.002],
  ["M9", 76.738, 22.335],
  ["M9", 76.738, 27.668],
  ["M9", 70.488, 17.002],
  ["M9", 70.488, 22.335],
  ["M9", 70.488, 27.668],
  ["M9", 182.988, 17.002],
  ["M9", 182.988, 22.335],
  ["M9", 182.988, 27.668],
  ["M9", 176.738, 17.002],
  ["M9", 176.738, 22.335],
  ["M9", 176.738, 27.668],
  ["M9", 170.488, 17.002],
  ["M9", 170.488, 22.335],
  ["M9", 170.488, 27.668],
  ["M9", 282.988, 17.002],
  ["M9", 282.988, 22.335],
  ["M9", 282.988, 27.668],
  ["M9", 276.738, 17.002],
  ["M9", 276.738, 22.335],
  ["M9", 276.738, 27.668],
  ["M9", 270.488, 17.002],
  ["M9", 270.488, 22.335],
  ["M9", 270.488, 27.668],
  ["M9", 32.988, 67.002],
  ["M9", 32.988, 72.335],
  ["M9", 32.988, 77.668],
  ["M9", 26.738, 67.002],
  ["M9", 26.738, 72.335],
  ["M9", 26.738, 77.668],
  ["M9", 20.488, 67.002],
  ["M9", 20.488, 72.335],
  ["M9", 20.488, 77.668],
  ["M9", 132.988, 67.002],
  ["M9", 132.988, 72.335],
  ["M9", 132.988, 77.668],
  ["M9", 126.738, 67.002],
  ["M9", 126.738, 72.335],
  ["M9", 126.738, 77.668],
  ["M9", 120.488, 67.002],
  ["M9", 120.488, 72.335],
  ["M9", 120.488, 77.668],
  ["M9", 232.988, 67.002],
  ["M9", 232.988, 72.335],
  ["M9", 232.988, 77.668],
  ["M9", 226.738, 67.002],
  ["M9", 226.738, 72.335],
  ["M9", 226.738, 77.668],
  ["M9", 220.488, 67.002],
  ["M9", 220.488, 72.335],
  ["M9", 220.488, 77.668],
  ["M9", 332.988, 67.002],
  ["M9", 332.988, 72.335],
  ["M9", 332.988, 77.668],
  ["M9", 326.738, 67.002],
  ["M9", 326.738, 72.335],
  ["M9", 326.738, 77.668],
  ["M9", 320.488, 67.002],
  ["M9", 320.488, 72.335],
  ["M9", 320.488, 77.668],
  ["M9", 82.988, 117.002],
  ["M9", 82.988, 122.335],
  ["M9", 82.988, 127.668],
  ["M9", 76.738, 117.002],
  ["M9", 76.738, 122.335],
  ["M9", 76.738, 127.668],
  ["M9", 70.488, 117.002],
  ["M9", 70.488, 122.335],
  ["M9", 70.488, 127.668],
  ["M9", 182.988, 117.002],
  ["M9", 182.988, 122.335],
  ["M9", 182.988, 127.668],
  ["M9", 176.738, 117.002],
  ["M9", 176.738, 122.335],
  ["M9", 176.738, 127.668],
  ["M9", 170.488, 117.002],
  ["M9", 170.488, 122.335],
  ["M9", 170.488, 127.668],
  ["M9", 282.988, 117.002],
  ["M9", 282.988, 122.335],
  ["M9", 282.988, 127.668],
  ["M9", 276.738, 117.002],
  ["M9", 276.738, 122.335],
  ["M9", 276.738, 127.668],
  ["M9", 270.488, 117.002],
  ["M9", 270.488, 122.335],
  ["M9", 270.488, 127.668],
  ["M9", 32.988, 167.002],
  ["M9", 32.988, 172.335],
  ["M9", 32.988, 177.668],
  ["M9", 26.738, 167.002],
  ["M9", 26.738, 172.335],
  ["M9", 26.738, 177.668],
  ["M9", 20.488, 167.002],
  ["M9", 20.488, 172.335],
  ["M9", 20.488, 177.668],
  ["M9", 132.988, 167.002],
  ["M9", 132.988, 172.335],
  ["M9", 132.988, 177.668],
  ["M9", 126.738, 167.002],
  ["M9", 126.738, 172.335],
  ["M9", 126.738, 177.668],
  ["M9", 120.488, 167.002],
  ["M9", 120.488, 172.335],
  ["M9", 120.488, 177.668],
  ["M9", 232.988, 167.002],
  ["M9", 232.988, 172.335],
  ["M9", 232.988, 177.668],
  ["M9", 226.738, 167.002],
  ["M9", 226.738, 172.335],
  ["M9", 226.738, 177.668],
  ["M9", 220.488, 167.002],
  ["M9", 220.488, 172.335],
  ["M9", 220.488, 177.668],
  ["M9", 332.988, 167.002],
  ["M9", 332.988, 172.335],
  ["M9", 332.988, 177.668],
  ["M9", 326.738, 167.002],
  ["M9", 326.738, 172.335],
  ["M9", 326.738, 177.668],
  ["M9", 320.488, 167.002],
  ["M9", 320.488, 172.335],
  ["M9", 320.488, 177.668],
]
