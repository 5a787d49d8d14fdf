# Written by scripts/bump_sources.tcl from the top's power grid (make bumps).
[power]
sources.VDD = [
    ["M9", 32.640, 18.000],
    ["M9", 32.640, 20.000],
    ["M9", 32.640, 22.000],
    ["M9", 32.640, 24.000],
    ["M9", 32.640, 26.000],
    ["M9", 32.640, 28.000],
    ["M9", 32.640, 30.000],
    ["M9", 32.640, 32.000],
    ["M9", 32.640, 68.000],
    ["M9", 32.640, 70.000],
    ["M9", 32.640, 72.000],
    ["M9", 32.640, 74.000],
    ["M9", 32.640, 76.000],
    ["M9", 32.640, 78.000],
    ["M9", 32.640, 80.000],
    ["M9", 32.640, 82.000],
    ["M9", 32.640, 118.000],
    ["M9", 32.640, 120.000],
    ["M9", 32.640, 122.000],
    ["M9", 32.640, 124.000],
    ["M9", 32.640, 126.000],
    ["M9", 32.640, 128.000],
    ["M9", 32.640, 130.000],
    ["M9", 32.640, 132.000],
    ["M9", 32.640, 168.000],
    ["M9", 32.640, 170.000],
    ["M9", 32.640, 172.000],
    ["M9", 32.640, 174.000],
    ["M9", 32.640, 176.000],
    ["M9", 32.640, 178.000],
    ["M9", 32.640, 180.000],
    ["M9", 32.640, 182.000],
    ["M9", 32.640, 218.000],
    ["M9", 32.640, 220.000],
    ["M9", 32.640, 222.000],
    ["M9", 32.640, 224.000],
    ["M9", 32.640, 226.000],
    ["M9", 32.640, 228.000],
    ["M9", 32.640, 230.000],
    ["M9", 32.640, 232.000],
    ["M9", 82.640, 18.000],
    ["M9", 82.640, 20.000],
    ["M9", 82.640, 22.000],
    ["M9", 82.640, 24.000],
    ["M9", 82.640, 26.000],
    ["M9", 82.640, 28.000],
    ["M9", 82.640, 30.000],
    ["M9", 82.640, 32.000],
    ["M9", 82.640, 68.000],
    ["M9", 82.640, 70.000],
    ["M9", 82.640, 72.000],
    ["M9", 82.640, 74.000],
    ["M9", 82.640, 76.000],
    ["M9", 82.640, 78.000],
    ["M9", 82.640, 80.000],
    ["M9", 82.640, 82.000],
    ["M9", 82.640, 118.000],
    ["M9", 82.640, 120.000],
    ["M9", 82.640, 122.000],
    ["M9", 82.640, 124.000],
    ["M9", 82.640, 126.000],
    ["M9", 82.640, 128.000],
    ["M9", 82.640, 130.000],
    ["M9", 82.640, 132.000],
    ["M9", 82.640, 168.000],
    ["M9", 82.640, 170.000],
    ["M9", 82.640, 172.000],
    ["M9", 82.640, 174.000],
    ["M9", 82.640, 176.000],
    ["M9", 82.640, 178.000],
    ["M9", 82.640, 180.000],
    ["M9", 82.640, 182.000],
    ["M9", 82.640, 218.000],
    ["M9", 82.640, 220.000],
    ["M9", 82.640, 222.000],
    ["M9", 82.640, 224.000],
    ["M9", 82.640, 226.000],
    ["M9", 82.640, 228.000],
    ["M9", 82.640, 230.000],
    ["M9", 82.640, 232.000],
    ["M9", 132.640, 18.000],
    ["M9", 132.640, 20.000],
    ["M9", 132.640, 22.000],
    ["M9", 132.640, 24.000],
    ["M9", 132.640, 26.000],
    ["M9", 132.640, 28.000],
    ["M9", 132.640, 30.000],
    ["M9", 132.640, 32.000],
    ["M9", 132.640, 68.000],
    ["M9", 132.640, 70.000],
    ["M9", 132.640, 72.000],
    ["M9", 132.640, 74.000],
    ["M9", 132.640, 76.000],
    ["M9", 132.640, 78.000],
    ["M9", 132.640, 80.000],
    ["M9", 132.640, 82.000],
    ["M9", 132.640, 118.000],
    ["M9", 132.640, 120.000],
    ["M9", 132.640, 122.000],
    ["M9", 132.640, 124.000],
    ["M9", 132.640, 126.000],
    ["M9", 132.640, 128.000],
    ["M9", 132.640, 130.000],
    ["M9", 132.640, 132.000],
    ["M9", 132.640, 168.000],
    ["M9", 132.640, 170.000],
    ["M9", 132.640, 172.000],
    ["M9", 132.640, 174.000],
    ["M9", 132.640, 176.000],
    ["M9", 132.640, 178.000],
    ["M9", 132.640, 180.000],
    ["M9", 132.640, 182.000],
    ["M9", 132.640, 218.000],
    ["M9", 132.640, 220.000],
    ["M9", 132.640, 222.000],
    ["M9", 132.640, 224.000],
    ["M9", 132.640, 226.000],
    ["M9", 132.640, 228.000],
    ["M9", 132.640, 230.000],
    ["M9", 132.640, 232.000],
    ["M9", 182.640, 18.000],
    ["M9", 182.640, 20.000],
    ["M9", 182.640, 22.000],
    ["M9", 182.640, 24.000],
    ["M9", 182.640, 26.000],
    ["M9", 182.640, 28.000],
    ["M9", 182.640, 30.000],
    ["M9", 182.640, 32.000],
    ["M9", 182.640, 68.000],
    ["M9", 182.640, 70.000],
    ["M9", 182.640, 72.000],
    ["M9", 182.640, 74.000],
    ["M9", 182.640, 76.000],
    ["M9", 182.640, 78.000],
    ["M9", 182.640, 80.000],
    ["M9", 182.640, 82.000],
    ["M9", 182.640, 118.000],
    ["M9", 182.640, 120.000],
    ["M9", 182.640, 122.000],
    ["M9", 182.640, 124.000],
    ["M9", 182.640, 126.000],
    ["M9", 182.640, 128.000],
    ["M9", 182.640, 130.000],
    ["M9", 182.640, 132.000],
    ["M9", 182.640, 168.000],
    ["M9", 182.640, 170.000],
    ["M9", 182.640, 172.000],
    ["M9", 182.640, 174.000],
    ["M9", 182.640, 176.000],
    ["M9", 182.640, 178.000],
    ["M9", 182.640, 180.000],
    ["M9", 182.640, 182.000],
    ["M9", 182.640, 218.000],
    ["M9", 182.640, 220.000],
    ["M9", 182.640, 222.000],
    ["M9", 182.640, 224.000],
    ["M9", 182.640, 226.000],
    ["M9", 182.640, 228.000],
    ["M9", 182.640, 230.000],
    ["M9", 182.640, 232.000],
    ["M9", 232.640, 18.000],
    ["M9", 232.640, 20.000],
    ["M9", 232.640, 22.000],
    ["M9", 232.640, 24.000],
    ["M9", 232.640, 26.000],
    ["M9", 232.640, 28.000],
    ["M9", 232.640, 30.000],
    ["M9", 232.640, 32.000],
    ["M9", 232.640, 68.000],
    ["M9", 232.640, 70.000],
    ["M9", 232.640, 72.000],
    ["M9", 232.640, 74.000],
    ["M9", 232.640, 76.000],
    ["M9", 232.640, 78.000],
    ["M9", 232.640, 80.000],
    ["M9", 232.640, 82.000],
    ["M9", 232.640, 118.000],
    ["M9", 232.640, 120.000],
    ["M9", 232.640, 122.000],
    ["M9", 232.640, 124.000],
    ["M9", 232.640, 126.000],
    ["M9", 232.640, 128.000],
    ["M9", 232.640, 130.000],
    ["M9", 232.640, 132.000],
    ["M9", 232.640, 168.000],
    ["M9", 232.640, 170.000],
    ["M9", 232.640, 172.000],
    ["M9", 232.640, 174.000],
    ["M9", 232.640, 176.000],
    ["M9", 232.640, 178.000],
    ["M9", 232.640, 180.000],
    ["M9", 232.640, 182.000],
    ["M9", 232.640, 218.000],
    ["M9", 232.640, 220.000],
    ["M9", 232.640, 222.000],
    ["M9", 232.640, 224.000],
    ["M9", 232.640, 226.000],
    ["M9", 232.640, 228.000],
    ["M9", 232.640, 230.000],
    ["M9", 232.640, 232.000],
    ["M9", 282.640, 18.000],
    ["M9", 282.640, 20.000],
    ["M9", 282.640, 22.000],
    ["M9", 282.640, 24.000],
    ["M9", 282.640, 26.000],
    ["M9", 282.640, 28.000],
    ["M9", 282.640, 30.000],
    ["M9", 282.640, 32.000],
    ["M9", 282.640, 68.000],
    ["M9", 282.640, 70.000],
    ["M9", 282.640, 72.000],
    ["M9", 282.640, 74.000],
    ["M9", 282.640, 76.000],
    ["M9", 282.640, 78.000],
    ["M9", 282.640, 80.000],
    ["M9", 282.640, 82.000],
    ["M9", 282.640, 118.000],
    ["M9", 282.640, 120.000],
    ["M9", 282.640, 122.000],
    ["M9", 282.640, 124.000],
    ["M9", 282.640, 126.000],
    ["M9", 282.640, 128.000],
    ["M9", 282.640, 130.000],
    ["M9", 282.640, 132.000],
    ["M9", 282.640, 168.000],
    ["M9", 282.640, 170.000],
    ["M9", 282.640, 172.000],
    ["M9", 282.640, 174.000],
    ["M9", 282.640, 176.000],
    ["M9", 282.640, 178.000],
    ["M9", 282.640, 180.000],
    ["M9", 282.640, 182.000],
    ["M9", 282.640, 218.000],
    ["M9", 282.640, 220.000],
    ["M9", 282.640, 222.000],
    ["M9", 282.640, 224.000],
    ["M9", 282.640, 226.000],
    ["M9", 282.640, 228.000],
    ["M9", 282.640, 230.000],
    ["M9", 282.640, 232.000],
]
sources.VSS = [
    ["M9", 56.080, 43.000],
    ["M9", 56.080, 45.000],
    ["M9", 56.080, 47.000],
    ["M9", 56.080, 49.000],
    ["M9", 56.080, 51.000],
    ["M9", 56.080, 53.000],
    ["M9", 56.080, 55.000],
    ["M9", 56.080, 57.000],
    ["M9", 56.080, 93.000],
    ["M9", 56.080, 95.000],
    ["M9", 56.080, 97.000],
    ["M9", 56.080, 99.000],
    ["M9", 56.080, 101.000],
    ["M9", 56.080, 103.000],
    ["M9", 56.080, 105.000],
    ["M9", 56.080, 107.000],
    ["M9", 56.080, 143.000],
    ["M9", 56.080, 145.000],
    ["M9", 56.080, 147.000],
    ["M9", 56.080, 149.000],
    ["M9", 56.080, 151.000],
    ["M9", 56.080, 153.000],
    ["M9", 56.080, 155.000],
    ["M9", 56.080, 157.000],
    ["M9", 56.080, 193.000],
    ["M9", 56.080, 195.000],
    ["M9", 56.080, 197.000],
    ["M9", 56.080, 199.000],
    ["M9", 56.080, 201.000],
    ["M9", 56.080, 203.000],
    ["M9", 56.080, 205.000],
    ["M9", 56.080, 207.000],
    ["M9", 106.080, 43.000],
    ["M9", 106.080, 45.000],
    ["M9", 106.080, 47.000],
    ["M9", 106.080, 49.000],
    ["M9", 106.080, 51.000],
    ["M9", 106.080, 53.000],
    ["M9", 106.080, 55.000],
    ["M9", 106.080, 57.000],
    ["M9", 106.080, 93.000],
    ["M9", 106.080, 95.000],
    ["M9", 106.080, 97.000],
    ["M9", 106.080, 99.000],
    ["M9", 106.080, 101.000],
    ["M9", 106.080, 103.000],
    ["M9", 106.080, 105.000],
    ["M9", 106.080, 107.000],
    ["M9", 106.080, 143.000],
    ["M9", 106.080, 145.000],
    ["M9", 106.080, 147.000],
    ["M9", 106.080, 149.000],
    ["M9", 106.080, 151.000],
    ["M9", 106.080, 153.000],
    ["M9", 106.080, 155.000],
    ["M9", 106.080, 157.000],
    ["M9", 106.080, 193.000],
    ["M9", 106.080, 195.000],
    ["M9", 106.080, 197.000],
    ["M9", 106.080, 199.000],
    ["M9", 106.080, 201.000],
    ["M9", 106.080, 203.000],
    ["M9", 106.080, 205.000],
    ["M9", 106.080, 207.000],
    ["M9", 156.080, 43.000],
    ["M9", 156.080, 45.000],
    ["M9", 156.080, 47.000],
    ["M9", 156.080, 49.000],
    ["M9", 156.080, 51.000],
    ["M9", 156.080, 53.000],
    ["M9", 156.080, 55.000],
    ["M9", 156.080, 57.000],
    ["M9", 156.080, 93.000],
    ["M9", 156.080, 95.000],
    ["M9", 156.080, 97.000],
    ["M9", 156.080, 99.000],
    ["M9", 156.080, 101.000],
    ["M9", 156.080, 103.000],
    ["M9", 156.080, 105.000],
    ["M9", 156.080, 107.000],
    ["M9", 156.080, 143.000],
    ["M9", 156.080, 145.000],
    ["M9", 156.080, 147.000],
    ["M9", 156.080, 149.000],
    ["M9", 156.080, 151.000],
    ["M9", 156.080, 153.000],
    ["M9", 156.080, 155.000],
    ["M9", 156.080, 157.000],
    ["M9", 156.080, 193.000],
    ["M9", 156.080, 195.000],
    ["M9", 156.080, 197.000],
    ["M9", 156.080, 199.000],
    ["M9", 156.080, 201.000],
    ["M9", 156.080, 203.000],
    ["M9", 156.080, 205.000],
    ["M9", 156.080, 207.000],
    ["M9", 206.080, 43.000],
    ["M9", 206.080, 45.000],
    ["M9", 206.080, 47.000],
    ["M9", 206.080, 49.000],
    ["M9", 206.080, 51.000],
    ["M9", 206.080, 53.000],
    ["M9", 206.080, 55.000],
    ["M9", 206.080, 57.000],
    ["M9", 206.080, 93.000],
    ["M9", 206.080, 95.000],
    ["M9", 206.080, 97.000],
    ["M9", 206.080, 99.000],
    ["M9", 206.080, 101.000],
    ["M9", 206.080, 103.000],
    ["M9", 206.080, 105.000],
    ["M9", 206.080, 107.000],
    ["M9", 206.080, 143.000],
    ["M9", 206.080, 145.000],
    ["M9", 206.080, 147.000],
    ["M9", 206.080, 149.000],
    ["M9", 206.080, 151.000],
    ["M9", 206.080, 153.000],
    ["M9", 206.080, 155.000],
    ["M9", 206.080, 157.000],
    ["M9", 206.080, 193.000],
    ["M9", 206.080, 195.000],
    ["M9", 206.080, 197.000],
    ["M9", 206.080, 199.000],
    ["M9", 206.080, 201.000],
    ["M9", 206.080, 203.000],
    ["M9", 206.080, 205.000],
    ["M9", 206.080, 207.000],
    ["M9", 256.080, 43.000],
    ["M9", 256.080, 45.000],
    ["M9", 256.080, 47.000],
    ["M9", 256.080, 49.000],
    ["M9", 256.080, 51.000],
    ["M9", 256.080, 53.000],
    ["M9", 256.080, 55.000],
    ["M9", 256.080, 57.000],
    ["M9", 256.080, 93.000],
    ["M9", 256.080, 95.000],
    ["M9", 256.080, 97.000],
    ["M9", 256.080, 99.000],
    ["M9", 256.080, 101.000],
    ["M9", 256.080, 103.000],
    ["M9", 256.080, 105.000],
    ["M9", 256.080, 107.000],
    ["M9", 256.080, 143.000],
    ["M9", 256.080, 145.000],
    ["M9", 256.080, 147.000],
    ["M9", 256.080, 149.000],
    ["M9", 256.080, 151.000],
    ["M9", 256.080, 153.000],
    ["M9", 256.080, 155.000],
    ["M9", 256.080, 157.000],
    ["M9", 256.080, 193.000],
    ["M9", 256.080, 195.000],
    ["M9", 256.080, 197.000],
    ["M9", 256.080, 199.000],
    ["M9", 256.080, 201.000],
    ["M9", 256.080, 203.000],
    ["M9", 256.080, 205.000],
    ["M9", 256.080, 207.000],
]
