# ============================================================================
# tcu.bumps.toml : bump feed points of the top on M9
# ============================================================================
# Written by flow/top/power_grid.tcl, copied by make top-bumps.
[power]
sources.VDD = [
    ["M9", 22.540, 11.230],
    ["M9", 22.540, 13.230],
    ["M9", 22.540, 15.230],
    ["M9", 22.540, 17.230],
    ["M9", 22.540, 19.230],
    ["M9", 22.540, 21.230],
    ["M9", 22.540, 23.230],
    ["M9", 22.540, 25.230],
    ["M9", 22.540, 27.230],
    ["M9", 14.540, 11.230],
    ["M9", 14.540, 13.230],
    ["M9", 14.540, 15.230],
    ["M9", 14.540, 17.230],
    ["M9", 14.540, 19.230],
    ["M9", 14.540, 21.230],
    ["M9", 14.540, 23.230],
    ["M9", 14.540, 25.230],
    ["M9", 14.540, 27.230],
    ["M9", 70.540, 11.230],
    ["M9", 70.540, 13.230],
    ["M9", 70.540, 15.230],
    ["M9", 70.540, 17.230],
    ["M9", 70.540, 19.230],
    ["M9", 70.540, 21.230],
    ["M9", 70.540, 23.230],
    ["M9", 70.540, 25.230],
    ["M9", 70.540, 27.230],
    ["M9", 62.540, 11.230],
    ["M9", 62.540, 13.230],
    ["M9", 62.540, 15.230],
    ["M9", 62.540, 17.230],
    ["M9", 62.540, 19.230],
    ["M9", 62.540, 21.230],
    ["M9", 62.540, 23.230],
    ["M9", 62.540, 25.230],
    ["M9", 62.540, 27.230],
    ["M9", 118.540, 11.230],
    ["M9", 118.540, 13.230],
    ["M9", 118.540, 15.230],
    ["M9", 118.540, 17.230],
    ["M9", 118.540, 19.230],
    ["M9", 118.540, 21.230],
    ["M9", 118.540, 23.230],
    ["M9", 118.540, 25.230],
    ["M9", 118.540, 27.230],
    ["M9", 110.540, 11.230],
    ["M9", 110.540, 13.230],
    ["M9", 110.540, 15.230],
    ["M9", 110.540, 17.230],
    ["M9", 110.540, 19.230],
    ["M9", 110.540, 21.230],
    ["M9", 110.540, 23.230],
    ["M9", 110.540, 25.230],
    ["M9", 110.540, 27.230],
    ["M9", 174.540, 11.230],
    ["M9", 174.540, 13.230],
    ["M9", 174.540, 15.230],
    ["M9", 174.540, 17.230],
    ["M9", 174.540, 19.230],
    ["M9", 174.540, 21.230],
    ["M9", 174.540, 23.230],
    ["M9", 174.540, 25.230],
    ["M9", 174.540, 27.230],
    ["M9", 166.540, 11.230],
    ["M9", 166.540, 13.230],
    ["M9", 166.540, 15.230],
    ["M9", 166.540, 17.230],
    ["M9", 166.540, 19.230],
    ["M9", 166.540, 21.230],
    ["M9", 166.540, 23.230],
    ["M9", 166.540, 25.230],
    ["M9", 166.540, 27.230],
    ["M9", 222.540, 11.230],
    ["M9", 222.540, 13.230],
    ["M9", 222.540, 15.230],
    ["M9", 222.540, 17.230],
    ["M9", 222.540, 19.230],
    ["M9", 222.540, 21.230],
    ["M9", 222.540, 23.230],
    ["M9", 222.540, 25.230],
    ["M9", 222.540, 27.230],
    ["M9", 214.540, 11.230],
    ["M9", 214.540, 13.230],
    ["M9", 214.540, 15.230],
    ["M9", 214.540, 17.230],
    ["M9", 214.540, 19.230],
    ["M9", 214.540, 21.230],
    ["M9", 214.540, 23.230],
    ["M9", 214.540, 25.230],
    ["M9", 214.540, 27.230],
    ["M9", 270.540, 11.230],
    ["M9", 270.540, 13.230],
    ["M9", 270.540, 15.230],
    ["M9", 270.540, 17.230],
    ["M9", 270.540, 19.230],
    ["M9", 270.540, 21.230],
    ["M9", 270.540, 23.230],
    ["M9", 270.540, 25.230],
    ["M9", 270.540, 27.230],
    ["M9", 262.540, 11.230],
    ["M9", 262.540, 13.230],
    ["M9", 262.540, 15.230],
    ["M9", 262.540, 17.230],
    ["M9", 262.540, 19.230],
    ["M9", 262.540, 21.230],
    ["M9", 262.540, 23.230],
    ["M9", 262.540, 25.230],
    ["M9", 262.540, 27.230],
    ["M9", 22.540, 111.230],
    ["M9", 22.540, 113.230],
    ["M9", 22.540, 115.230],
    ["M9", 22.540, 117.230],
    ["M9", 22.540, 119.230],
    ["M9", 22.540, 121.230],
    ["M9", 22.540, 123.230],
    ["M9", 22.540, 125.230],
    ["M9", 22.540, 127.230],
    ["M9", 14.540, 111.230],
    ["M9", 14.540, 113.230],
    ["M9", 14.540, 115.230],
    ["M9", 14.540, 117.230],
    ["M9", 14.540, 119.230],
    ["M9", 14.540, 121.230],
    ["M9", 14.540, 123.230],
    ["M9", 14.540, 125.230],
    ["M9", 14.540, 127.230],
    ["M9", 70.540, 111.230],
    ["M9", 70.540, 113.230],
    ["M9", 70.540, 115.230],
    ["M9", 70.540, 117.230],
    ["M9", 70.540, 119.230],
    ["M9", 70.540, 121.230],
    ["M9", 70.540, 123.230],
    ["M9", 70.540, 125.230],
    ["M9", 70.540, 127.230],
    ["M9", 62.540, 111.230],
    ["M9", 62.540, 113.230],
    ["M9", 62.540, 115.230],
    ["M9", 62.540, 117.230],
    ["M9", 62.540, 119.230],
    ["M9", 62.540, 121.230],
    ["M9", 62.540, 123.230],
    ["M9", 62.540, 125.230],
    ["M9", 62.540, 127.230],
    ["M9", 118.540, 111.230],
    ["M9", 118.540, 113.230],
    ["M9", 118.540, 115.230],
    ["M9", 118.540, 117.230],
    ["M9", 118.540, 119.230],
    ["M9", 118.540, 121.230],
    ["M9", 118.540, 123.230],
    ["M9", 118.540, 125.230],
    ["M9", 118.540, 127.230],
    ["M9", 110.540, 111.230],
    ["M9", 110.540, 113.230],
    ["M9", 110.540, 115.230],
    ["M9", 110.540, 117.230],
    ["M9", 110.540, 119.230],
    ["M9", 110.540, 121.230],
    ["M9", 110.540, 123.230],
    ["M9", 110.540, 125.230],
    ["M9", 110.540, 127.230],
    ["M9", 174.540, 111.230],
    ["M9", 174.540, 113.230],
    ["M9", 174.540, 115.230],
    ["M9", 174.540, 117.230],
    ["M9", 174.540, 119.230],
    ["M9", 174.540, 121.230],
    ["M9", 174.540, 123.230],
    ["M9", 174.540, 125.230],
    ["M9", 174.540, 127.230],
    ["M9", 166.540, 111.230],
    ["M9", 166.540, 113.230],
    ["M9", 166.540, 115.230],
    ["M9", 166.540, 117.230],
    ["M9", 166.540, 119.230],
    ["M9", 166.540, 121.230],
    ["M9", 166.540, 123.230],
    ["M9", 166.540, 125.230],
    ["M9", 166.540, 127.230],
    ["M9", 222.540, 111.230],
    ["M9", 222.540, 113.230],
    ["M9", 222.540, 115.230],
    ["M9", 222.540, 117.230],
    ["M9", 222.540, 119.230],
    ["M9", 222.540, 121.230],
    ["M9", 222.540, 123.230],
    ["M9", 222.540, 125.230],
    ["M9", 222.540, 127.230],
    ["M9", 214.540, 111.230],
    ["M9", 214.540, 113.230],
    ["M9", 214.540, 115.230],
    ["M9", 214.540, 117.230],
    ["M9", 214.540, 119.230],
    ["M9", 214.540, 121.230],
    ["M9", 214.540, 123.230],
    ["M9", 214.540, 125.230],
    ["M9", 214.540, 127.230],
    ["M9", 270.540, 111.230],
    ["M9", 270.540, 113.230],
    ["M9", 270.540, 115.230],
    ["M9", 270.540, 117.230],
    ["M9", 270.540, 119.230],
    ["M9", 270.540, 121.230],
    ["M9", 270.540, 123.230],
    ["M9", 270.540, 125.230],
    ["M9", 270.540, 127.230],
    ["M9", 262.540, 111.230],
    ["M9", 262.540, 113.230],
    ["M9", 262.540, 115.230],
    ["M9", 262.540, 117.230],
    ["M9", 262.540, 119.230],
    ["M9", 262.540, 121.230],
    ["M9", 262.540, 123.230],
    ["M9", 262.540, 125.230],
    ["M9", 262.540, 127.230],
]
sources.VSS = [
    ["M9", 18.540, 61.230],
    ["M9", 18.540, 63.230],
    ["M9", 18.540, 65.230],
    ["M9", 18.540, 67.230],
    ["M9", 18.540, 69.230],
    ["M9", 18.540, 71.230],
    ["M9", 18.540, 73.230],
    ["M9", 18.540, 75.230],
    ["M9", 18.540, 77.230],
    ["M9", 10.540, 61.230],
    ["M9", 10.540, 63.230],
    ["M9", 10.540, 65.230],
    ["M9", 10.540, 67.230],
    ["M9", 10.540, 69.230],
    ["M9", 10.540, 71.230],
    ["M9", 10.540, 73.230],
    ["M9", 10.540, 75.230],
    ["M9", 10.540, 77.230],
    ["M9", 74.540, 61.230],
    ["M9", 74.540, 63.230],
    ["M9", 74.540, 65.230],
    ["M9", 74.540, 67.230],
    ["M9", 74.540, 69.230],
    ["M9", 74.540, 71.230],
    ["M9", 74.540, 73.230],
    ["M9", 74.540, 75.230],
    ["M9", 74.540, 77.230],
    ["M9", 66.540, 61.230],
    ["M9", 66.540, 63.230],
    ["M9", 66.540, 65.230],
    ["M9", 66.540, 67.230],
    ["M9", 66.540, 69.230],
    ["M9", 66.540, 71.230],
    ["M9", 66.540, 73.230],
    ["M9", 66.540, 75.230],
    ["M9", 66.540, 77.230],
    ["M9", 122.540, 61.230],
    ["M9", 122.540, 63.230],
    ["M9", 122.540, 65.230],
    ["M9", 122.540, 67.230],
    ["M9", 122.540, 69.230],
    ["M9", 122.540, 71.230],
    ["M9", 122.540, 73.230],
    ["M9", 122.540, 75.230],
    ["M9", 122.540, 77.230],
    ["M9", 114.540, 61.230],
    ["M9", 114.540, 63.230],
    ["M9", 114.540, 65.230],
    ["M9", 114.540, 67.230],
    ["M9", 114.540, 69.230],
    ["M9", 114.540, 71.230],
    ["M9", 114.540, 73.230],
    ["M9", 114.540, 75.230],
    ["M9", 114.540, 77.230],
    ["M9", 170.540, 61.230],
    ["M9", 170.540, 63.230],
    ["M9", 170.540, 65.230],
    ["M9", 170.540, 67.230],
    ["M9", 170.540, 69.230],
    ["M9", 170.540, 71.230],
    ["M9", 170.540, 73.230],
    ["M9", 170.540, 75.230],
    ["M9", 170.540, 77.230],
    ["M9", 162.540, 61.230],
    ["M9", 162.540, 63.230],
    ["M9", 162.540, 65.230],
    ["M9", 162.540, 67.230],
    ["M9", 162.540, 69.230],
    ["M9", 162.540, 71.230],
    ["M9", 162.540, 73.230],
    ["M9", 162.540, 75.230],
    ["M9", 162.540, 77.230],
    ["M9", 218.540, 61.230],
    ["M9", 218.540, 63.230],
    ["M9", 218.540, 65.230],
    ["M9", 218.540, 67.230],
    ["M9", 218.540, 69.230],
    ["M9", 218.540, 71.230],
    ["M9", 218.540, 73.230],
    ["M9", 218.540, 75.230],
    ["M9", 218.540, 77.230],
    ["M9", 210.540, 61.230],
    ["M9", 210.540, 63.230],
    ["M9", 210.540, 65.230],
    ["M9", 210.540, 67.230],
    ["M9", 210.540, 69.230],
    ["M9", 210.540, 71.230],
    ["M9", 210.540, 73.230],
    ["M9", 210.540, 75.230],
    ["M9", 210.540, 77.230],
    ["M9", 274.540, 61.230],
    ["M9", 274.540, 63.230],
    ["M9", 274.540, 65.230],
    ["M9", 274.540, 67.230],
    ["M9", 274.540, 69.230],
    ["M9", 274.540, 71.230],
    ["M9", 274.540, 73.230],
    ["M9", 274.540, 75.230],
    ["M9", 274.540, 77.230],
    ["M9", 266.540, 61.230],
    ["M9", 266.540, 63.230],
    ["M9", 266.540, 65.230],
    ["M9", 266.540, 67.230],
    ["M9", 266.540, 69.230],
    ["M9", 266.540, 71.230],
    ["M9", 266.540, 73.230],
    ["M9", 266.540, 75.230],
    ["M9", 266.540, 77.230],
    ["M9", 18.540, 161.230],
    ["M9", 18.540, 163.230],
    ["M9", 18.540, 165.230],
    ["M9", 18.540, 167.230],
    ["M9", 18.540, 169.230],
    ["M9", 18.540, 171.230],
    ["M9", 18.540, 173.230],
    ["M9", 18.540, 175.230],
    ["M9", 18.540, 177.230],
    ["M9", 10.540, 161.230],
    ["M9", 10.540, 163.230],
    ["M9", 10.540, 165.230],
    ["M9", 10.540, 167.230],
    ["M9", 10.540, 169.230],
    ["M9", 10.540, 171.230],
    ["M9", 10.540, 173.230],
    ["M9", 10.540, 175.230],
    ["M9", 10.540, 177.230],
    ["M9", 74.540, 161.230],
    ["M9", 74.540, 163.230],
    ["M9", 74.540, 165.230],
    ["M9", 74.540, 167.230],
    ["M9", 74.540, 169.230],
    ["M9", 74.540, 171.230],
    ["M9", 74.540, 173.230],
    ["M9", 74.540, 175.230],
    ["M9", 74.540, 177.230],
    ["M9", 66.540, 161.230],
    ["M9", 66.540, 163.230],
    ["M9", 66.540, 165.230],
    ["M9", 66.540, 167.230],
    ["M9", 66.540, 169.230],
    ["M9", 66.540, 171.230],
    ["M9", 66.540, 173.230],
    ["M9", 66.540, 175.230],
    ["M9", 66.540, 177.230],
    ["M9", 122.540, 161.230],
    ["M9", 122.540, 163.230],
    ["M9", 122.540, 165.230],
    ["M9", 122.540, 167.230],
    ["M9", 122.540, 169.230],
    ["M9", 122.540, 171.230],
    ["M9", 122.540, 173.230],
    ["M9", 122.540, 175.230],
    ["M9", 122.540, 177.230],
    ["M9", 114.540, 161.230],
    ["M9", 114.540, 163.230],
    ["M9", 114.540, 165.230],
    ["M9", 114.540, 167.230],
    ["M9", 114.540, 169.230],
    ["M9", 114.540, 171.230],
    ["M9", 114.540, 173.230],
    ["M9", 114.540, 175.230],
    ["M9", 114.540, 177.230],
    ["M9", 170.540, 161.230],
    ["M9", 170.540, 163.230],
    ["M9", 170.540, 165.230],
    ["M9", 170.540, 167.230],
    ["M9", 170.540, 169.230],
    ["M9", 170.540, 171.230],
    ["M9", 170.540, 173.230],
    ["M9", 170.540, 175.230],
    ["M9", 170.540, 177.230],
    ["M9", 162.540, 161.230],
    ["M9", 162.540, 163.230],
    ["M9", 162.540, 165.230],
    ["M9", 162.540, 167.230],
    ["M9", 162.540, 169.230],
    ["M9", 162.540, 171.230],
    ["M9", 162.540, 173.230],
    ["M9", 162.540, 175.230],
    ["M9", 162.540, 177.230],
    ["M9", 218.540, 161.230],
    ["M9", 218.540, 163.230],
    ["M9", 218.540, 165.230],
    ["M9", 218.540, 167.230],
    ["M9", 218.540, 169.230],
    ["M9", 218.540, 171.230],
    ["M9", 218.540, 173.230],
    ["M9", 218.540, 175.230],
    ["M9", 218.540, 177.230],
    ["M9", 210.540, 161.230],
    ["M9", 210.540, 163.230],
    ["M9", 210.540, 165.230],
    ["M9", 210.540, 167.230],
    ["M9", 210.540, 169.230],
    ["M9", 210.540, 171.230],
    ["M9", 210.540, 173.230],
    ["M9", 210.540, 175.230],
    ["M9", 210.540, 177.230],
    ["M9", 274.540, 161.230],
    ["M9", 274.540, 163.230],
    ["M9", 274.540, 165.230],
    ["M9", 274.540, 167.230],
    ["M9", 274.540, 169.230],
    ["M9", 274.540, 171.230],
    ["M9", 274.540, 173.230],
    ["M9", 274.540, 175.230],
    ["M9", 274.540, 177.230],
    ["M9", 266.540, 161.230],
    ["M9", 266.540, 163.230],
    ["M9", 266.540, 165.230],
    ["M9", 266.540, 167.230],
    ["M9", 266.540, 169.230],
    ["M9", 266.540, 171.230],
    ["M9", 266.540, 173.230],
    ["M9", 266.540, 175.230],
    ["M9", 266.540, 177.230],
]
