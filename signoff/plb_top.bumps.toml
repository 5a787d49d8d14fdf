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
    ["M9", 57.640, 43.000],
    ["M9", 57.640, 45.000],
    ["M9", 57.640, 47.000],
    ["M9", 57.640, 49.000],
    ["M9", 57.640, 51.000],
    ["M9", 57.640, 53.000],
    ["M9", 57.640, 55.000],
    ["M9", 57.640, 57.000],
    ["M9", 57.640, 93.000],
    ["M9", 57.640, 95.000],
    ["M9", 57.640, 97.000],
    ["M9", 57.640, 99.000],
    ["M9", 57.640, 101.000],
    ["M9", 57.640, 103.000],
    ["M9", 57.640, 105.000],
    ["M9", 57.640, 107.000],
    ["M9", 57.640, 143.000],
    ["M9", 57.640, 145.000],
    ["M9", 57.640, 147.000],
    ["M9", 57.640, 149.000],
    ["M9", 57.640, 151.000],
    ["M9", 57.640, 153.000],
    ["M9", 57.640, 155.000],
    ["M9", 57.640, 157.000],
    ["M9", 57.640, 193.000],
    ["M9", 57.640, 195.000],
    ["M9", 57.640, 197.000],
    ["M9", 57.640, 199.000],
    ["M9", 57.640, 201.000],
    ["M9", 57.640, 203.000],
    ["M9", 57.640, 205.000],
    ["M9", 57.640, 207.000],
    ["M9", 107.640, 43.000],
    ["M9", 107.640, 45.000],
    ["M9", 107.640, 47.000],
    ["M9", 107.640, 49.000],
    ["M9", 107.640, 51.000],
    ["M9", 107.640, 53.000],
    ["M9", 107.640, 55.000],
    ["M9", 107.640, 57.000],
    ["M9", 107.640, 93.000],
    ["M9", 107.640, 95.000],
    ["M9", 107.640, 97.000],
    ["M9", 107.640, 99.000],
    ["M9", 107.640, 101.000],
    ["M9", 107.640, 103.000],
    ["M9", 107.640, 105.000],
    ["M9", 107.640, 107.000],
    ["M9", 107.640, 143.000],
    ["M9", 107.640, 145.000],
    ["M9", 107.640, 147.000],
    ["M9", 107.640, 149.000],
    ["M9", 107.640, 151.000],
    ["M9", 107.640, 153.000],
    ["M9", 107.640, 155.000],
    ["M9", 107.640, 157.000],
    ["M9", 107.640, 193.000],
    ["M9", 107.640, 195.000],
    ["M9", 107.640, 197.000],
    ["M9", 107.640, 199.000],
    ["M9", 107.640, 201.000],
    ["M9", 107.640, 203.000],
    ["M9", 107.640, 205.000],
    ["M9", 107.640, 207.000],
    ["M9", 157.640, 43.000],
    ["M9", 157.640, 45.000],
    ["M9", 157.640, 47.000],
    ["M9", 157.640, 49.000],
    ["M9", 157.640, 51.000],
    ["M9", 157.640, 53.000],
    ["M9", 157.640, 55.000],
    ["M9", 157.640, 57.000],
    ["M9", 157.640, 93.000],
    ["M9", 157.640, 95.000],
    ["M9", 157.640, 97.000],
    ["M9", 157.640, 99.000],
    ["M9", 157.640, 101.000],
    ["M9", 157.640, 103.000],
    ["M9", 157.640, 105.000],
    ["M9", 157.640, 107.000],
    ["M9", 157.640, 143.000],
    ["M9", 157.640, 145.000],
    ["M9", 157.640, 147.000],
    ["M9", 157.640, 149.000],
    ["M9", 157.640, 151.000],
    ["M9", 157.640, 153.000],
    ["M9", 157.640, 155.000],
    ["M9", 157.640, 157.000],
    ["M9", 157.640, 193.000],
    ["M9", 157.640, 195.000],
    ["M9", 157.640, 197.000],
    ["M9", 157.640, 199.000],
    ["M9", 157.640, 201.000],
    ["M9", 157.640, 203.000],
    ["M9", 157.640, 205.000],
    ["M9", 157.640, 207.000],
    ["M9", 207.640, 43.000],
    ["M9", 207.640, 45.000],
    ["M9", 207.640, 47.000],
    ["M9", 207.640, 49.000],
    ["M9", 207.640, 51.000],
    ["M9", 207.640, 53.000],
    ["M9", 207.640, 55.000],
    ["M9", 207.640, 57.000],
    ["M9", 207.640, 93.000],
    ["M9", 207.640, 95.000],
    ["M9", 207.640, 97.000],
    ["M9", 207.640, 99.000],
    ["M9", 207.640, 101.000],
    ["M9", 207.640, 103.000],
    ["M9", 207.640, 105.000],
    ["M9", 207.640, 107.000],
    ["M9", 207.640, 143.000],
    ["M9", 207.640, 145.000],
    ["M9", 207.640, 147.000],
    ["M9", 207.640, 149.000],
    ["M9", 207.640, 151.000],
    ["M9", 207.640, 153.000],
    ["M9", 207.640, 155.000],
    ["M9", 207.640, 157.000],
    ["M9", 207.640, 193.000],
    ["M9", 207.640, 195.000],
    ["M9", 207.640, 197.000],
    ["M9", 207.640, 199.000],
    ["M9", 207.640, 201.000],
    ["M9", 207.640, 203.000],
    ["M9", 207.640, 205.000],
    ["M9", 207.640, 207.000],
    ["M9", 257.640, 43.000],
    ["M9", 257.640, 45.000],
    ["M9", 257.640, 47.000],
    ["M9", 257.640, 49.000],
    ["M9", 257.640, 51.000],
    ["M9", 257.640, 53.000],
    ["M9", 257.640, 55.000],
    ["M9", 257.640, 57.000],
    ["M9", 257.640, 93.000],
    ["M9", 257.640, 95.000],
    ["M9", 257.640, 97.000],
    ["M9", 257.640, 99.000],
    ["M9", 257.640, 101.000],
    ["M9", 257.640, 103.000],
    ["M9", 257.640, 105.000],
    ["M9", 257.640, 107.000],
    ["M9", 257.640, 143.000],
    ["M9", 257.640, 145.000],
    ["M9", 257.640, 147.000],
    ["M9", 257.640, 149.000],
    ["M9", 257.640, 151.000],
    ["M9", 257.640, 153.000],
    ["M9", 257.640, 155.000],
    ["M9", 257.640, 157.000],
    ["M9", 257.640, 193.000],
    ["M9", 257.640, 195.000],
    ["M9", 257.640, 197.000],
    ["M9", 257.640, 199.000],
    ["M9", 257.640, 201.000],
    ["M9", 257.640, 203.000],
    ["M9", 257.640, 205.000],
    ["M9", 257.640, 207.000],
    ["M9", 307.640, 43.000],
    ["M9", 307.640, 45.000],
    ["M9", 307.640, 47.000],
    ["M9", 307.640, 49.000],
    ["M9", 307.640, 51.000],
    ["M9", 307.640, 53.000],
    ["M9", 307.640, 55.000],
    ["M9", 307.640, 57.000],
    ["M9", 307.640, 93.000],
    ["M9", 307.640, 95.000],
    ["M9", 307.640, 97.000],
    ["M9", 307.640, 99.000],
    ["M9", 307.640, 101.000],
    ["M9", 307.640, 103.000],
    ["M9", 307.640, 105.000],
    ["M9", 307.640, 107.000],
    ["M9", 307.640, 143.000],
    ["M9", 307.640, 145.000],
    ["M9", 307.640, 147.000],
    ["M9", 307.640, 149.000],
    ["M9", 307.640, 151.000],
    ["M9", 307.640, 153.000],
    ["M9", 307.640, 155.000],
    ["M9", 307.640, 157.000],
    ["M9", 307.640, 193.000],
    ["M9", 307.640, 195.000],
    ["M9", 307.640, 197.000],
    ["M9", 307.640, 199.000],
    ["M9", 307.640, 201.000],
    ["M9", 307.640, 203.000],
    ["M9", 307.640, 205.000],
    ["M9", 307.640, 207.000],
]
sources.VSS = [
    ["M9", 56.080, 18.000],
    ["M9", 56.080, 20.000],
    ["M9", 56.080, 22.000],
    ["M9", 56.080, 24.000],
    ["M9", 56.080, 26.000],
    ["M9", 56.080, 28.000],
    ["M9", 56.080, 30.000],
    ["M9", 56.080, 32.000],
    ["M9", 56.080, 68.000],
    ["M9", 56.080, 70.000],
    ["M9", 56.080, 72.000],
    ["M9", 56.080, 74.000],
    ["M9", 56.080, 76.000],
    ["M9", 56.080, 78.000],
    ["M9", 56.080, 80.000],
    ["M9", 56.080, 82.000],
    ["M9", 56.080, 118.000],
    ["M9", 56.080, 120.000],
    ["M9", 56.080, 122.000],
    ["M9", 56.080, 124.000],
    ["M9", 56.080, 126.000],
    ["M9", 56.080, 128.000],
    ["M9", 56.080, 130.000],
    ["M9", 56.080, 132.000],
    ["M9", 56.080, 168.000],
    ["M9", 56.080, 170.000],
    ["M9", 56.080, 172.000],
    ["M9", 56.080, 174.000],
    ["M9", 56.080, 176.000],
    ["M9", 56.080, 178.000],
    ["M9", 56.080, 180.000],
    ["M9", 56.080, 182.000],
    ["M9", 56.080, 218.000],
    ["M9", 56.080, 220.000],
    ["M9", 56.080, 222.000],
    ["M9", 56.080, 224.000],
    ["M9", 56.080, 226.000],
    ["M9", 56.080, 228.000],
    ["M9", 56.080, 230.000],
    ["M9", 56.080, 232.000],
    ["M9", 106.080, 18.000],
    ["M9", 106.080, 20.000],
    ["M9", 106.080, 22.000],
    ["M9", 106.080, 24.000],
    ["M9", 106.080, 26.000],
    ["M9", 106.080, 28.000],
    ["M9", 106.080, 30.000],
    ["M9", 106.080, 32.000],
    ["M9", 106.080, 68.000],
    ["M9", 106.080, 70.000],
    ["M9", 106.080, 72.000],
    ["M9", 106.080, 74.000],
    ["M9", 106.080, 76.000],
    ["M9", 106.080, 78.000],
    ["M9", 106.080, 80.000],
    ["M9", 106.080, 82.000],
    ["M9", 106.080, 118.000],
    ["M9", 106.080, 120.000],
    ["M9", 106.080, 122.000],
    ["M9", 106.080, 124.000],
    ["M9", 106.080, 126.000],
    ["M9", 106.080, 128.000],
    ["M9", 106.080, 130.000],
    ["M9", 106.080, 132.000],
    ["M9", 106.080, 168.000],
    ["M9", 106.080, 170.000],
    ["M9", 106.080, 172.000],
    ["M9", 106.080, 174.000],
    ["M9", 106.080, 176.000],
    ["M9", 106.080, 178.000],
    ["M9", 106.080, 180.000],
    ["M9", 106.080, 182.000],
    ["M9", 106.080, 218.000],
    ["M9", 106.080, 220.000],
    ["M9", 106.080, 222.000],
    ["M9", 106.080, 224.000],
    ["M9", 106.080, 226.000],
    ["M9", 106.080, 228.000],
    ["M9", 106.080, 230.000],
    ["M9", 106.080, 232.000],
    ["M9", 156.080, 18.000],
    ["M9", 156.080, 20.000],
    ["M9", 156.080, 22.000],
    ["M9", 156.080, 24.000],
    ["M9", 156.080, 26.000],
    ["M9", 156.080, 28.000],
    ["M9", 156.080, 30.000],
    ["M9", 156.080, 32.000],
    ["M9", 156.080, 68.000],
    ["M9", 156.080, 70.000],
    ["M9", 156.080, 72.000],
    ["M9", 156.080, 74.000],
    ["M9", 156.080, 76.000],
    ["M9", 156.080, 78.000],
    ["M9", 156.080, 80.000],
    ["M9", 156.080, 82.000],
    ["M9", 156.080, 118.000],
    ["M9", 156.080, 120.000],
    ["M9", 156.080, 122.000],
    ["M9", 156.080, 124.000],
    ["M9", 156.080, 126.000],
    ["M9", 156.080, 128.000],
    ["M9", 156.080, 130.000],
    ["M9", 156.080, 132.000],
    ["M9", 156.080, 168.000],
    ["M9", 156.080, 170.000],
    ["M9", 156.080, 172.000],
    ["M9", 156.080, 174.000],
    ["M9", 156.080, 176.000],
    ["M9", 156.080, 178.000],
    ["M9", 156.080, 180.000],
    ["M9", 156.080, 182.000],
    ["M9", 156.080, 218.000],
    ["M9", 156.080, 220.000],
    ["M9", 156.080, 222.000],
    ["M9", 156.080, 224.000],
    ["M9", 156.080, 226.000],
    ["M9", 156.080, 228.000],
    ["M9", 156.080, 230.000],
    ["M9", 156.080, 232.000],
    ["M9", 206.080, 18.000],
    ["M9", 206.080, 20.000],
    ["M9", 206.080, 22.000],
    ["M9", 206.080, 24.000],
    ["M9", 206.080, 26.000],
    ["M9", 206.080, 28.000],
    ["M9", 206.080, 30.000],
    ["M9", 206.080, 32.000],
    ["M9", 206.080, 68.000],
    ["M9", 206.080, 70.000],
    ["M9", 206.080, 72.000],
    ["M9", 206.080, 74.000],
    ["M9", 206.080, 76.000],
    ["M9", 206.080, 78.000],
    ["M9", 206.080, 80.000],
    ["M9", 206.080, 82.000],
    ["M9", 206.080, 118.000],
    ["M9", 206.080, 120.000],
    ["M9", 206.080, 122.000],
    ["M9", 206.080, 124.000],
    ["M9", 206.080, 126.000],
    ["M9", 206.080, 128.000],
    ["M9", 206.080, 130.000],
    ["M9", 206.080, 132.000],
    ["M9", 206.080, 168.000],
    ["M9", 206.080, 170.000],
    ["M9", 206.080, 172.000],
    ["M9", 206.080, 174.000],
    ["M9", 206.080, 176.000],
    ["M9", 206.080, 178.000],
    ["M9", 206.080, 180.000],
    ["M9", 206.080, 182.000],
    ["M9", 206.080, 218.000],
    ["M9", 206.080, 220.000],
    ["M9", 206.080, 222.000],
    ["M9", 206.080, 224.000],
    ["M9", 206.080, 226.000],
    ["M9", 206.080, 228.000],
    ["M9", 206.080, 230.000],
    ["M9", 206.080, 232.000],
    ["M9", 256.080, 18.000],
    ["M9", 256.080, 20.000],
    ["M9", 256.080, 22.000],
    ["M9", 256.080, 24.000],
    ["M9", 256.080, 26.000],
    ["M9", 256.080, 28.000],
    ["M9", 256.080, 30.000],
    ["M9", 256.080, 32.000],
    ["M9", 256.080, 68.000],
    ["M9", 256.080, 70.000],
    ["M9", 256.080, 72.000],
    ["M9", 256.080, 74.000],
    ["M9", 256.080, 76.000],
    ["M9", 256.080, 78.000],
    ["M9", 256.080, 80.000],
    ["M9", 256.080, 82.000],
    ["M9", 256.080, 118.000],
    ["M9", 256.080, 120.000],
    ["M9", 256.080, 122.000],
    ["M9", 256.080, 124.000],
    ["M9", 256.080, 126.000],
    ["M9", 256.080, 128.000],
    ["M9", 256.080, 130.000],
    ["M9", 256.080, 132.000],
    ["M9", 256.080, 168.000],
    ["M9", 256.080, 170.000],
    ["M9", 256.080, 172.000],
    ["M9", 256.080, 174.000],
    ["M9", 256.080, 176.000],
    ["M9", 256.080, 178.000],
    ["M9", 256.080, 180.000],
    ["M9", 256.080, 182.000],
    ["M9", 256.080, 218.000],
    ["M9", 256.080, 220.000],
    ["M9", 256.080, 222.000],
    ["M9", 256.080, 224.000],
    ["M9", 256.080, 226.000],
    ["M9", 256.080, 228.000],
    ["M9", 256.080, 230.000],
    ["M9", 256.080, 232.000],
    ["M9", 306.080, 18.000],
    ["M9", 306.080, 20.000],
    ["M9", 306.080, 22.000],
    ["M9", 306.080, 24.000],
    ["M9", 306.080, 26.000],
    ["M9", 306.080, 28.000],
    ["M9", 306.080, 30.000],
    ["M9", 306.080, 32.000],
    ["M9", 306.080, 68.000],
    ["M9", 306.080, 70.000],
    ["M9", 306.080, 72.000],
    ["M9", 306.080, 74.000],
    ["M9", 306.080, 76.000],
    ["M9", 306.080, 78.000],
    ["M9", 306.080, 80.000],
    ["M9", 306.080, 82.000],
    ["M9", 306.080, 118.000],
    ["M9", 306.080, 120.000],
    ["M9", 306.080, 122.000],
    ["M9", 306.080, 124.000],
    ["M9", 306.080, 126.000],
    ["M9", 306.080, 128.000],
    ["M9", 306.080, 130.000],
    ["M9", 306.080, 132.000],
    ["M9", 306.080, 168.000],
    ["M9", 306.080, 170.000],
    ["M9", 306.080, 172.000],
    ["M9", 306.080, 174.000],
    ["M9", 306.080, 176.000],
    ["M9", 306.080, 178.000],
    ["M9", 306.080, 180.000],
    ["M9", 306.080, 182.000],
    ["M9", 306.080, 218.000],
    ["M9", 306.080, 220.000],
    ["M9", 306.080, 222.000],
    ["M9", 306.080, 224.000],
    ["M9", 306.080, 226.000],
    ["M9", 306.080, 228.000],
    ["M9", 306.080, 230.000],
    ["M9", 306.080, 232.000],
    ["M9", 31.080, 43.000],
    ["M9", 31.080, 45.000],
    ["M9", 31.080, 47.000],
    ["M9", 31.080, 49.000],
    ["M9", 31.080, 51.000],
    ["M9", 31.080, 53.000],
    ["M9", 31.080, 55.000],
    ["M9", 31.080, 57.000],
    ["M9", 31.080, 93.000],
    ["M9", 31.080, 95.000],
    ["M9", 31.080, 97.000],
    ["M9", 31.080, 99.000],
    ["M9", 31.080, 101.000],
    ["M9", 31.080, 103.000],
    ["M9", 31.080, 105.000],
    ["M9", 31.080, 107.000],
    ["M9", 31.080, 143.000],
    ["M9", 31.080, 145.000],
    ["M9", 31.080, 147.000],
    ["M9", 31.080, 149.000],
    ["M9", 31.080, 151.000],
    ["M9", 31.080, 153.000],
    ["M9", 31.080, 155.000],
    ["M9", 31.080, 157.000],
    ["M9", 31.080, 193.000],
    ["M9", 31.080, 195.000],
    ["M9", 31.080, 197.000],
    ["M9", 31.080, 199.000],
    ["M9", 31.080, 201.000],
    ["M9", 31.080, 203.000],
    ["M9", 31.080, 205.000],
    ["M9", 31.080, 207.000],
    ["M9", 81.080, 43.000],
    ["M9", 81.080, 45.000],
    ["M9", 81.080, 47.000],
    ["M9", 81.080, 49.000],
    ["M9", 81.080, 51.000],
    ["M9", 81.080, 53.000],
    ["M9", 81.080, 55.000],
    ["M9", 81.080, 57.000],
    ["M9", 81.080, 93.000],
    ["M9", 81.080, 95.000],
    ["M9", 81.080, 97.000],
    ["M9", 81.080, 99.000],
    ["M9", 81.080, 101.000],
    ["M9", 81.080, 103.000],
    ["M9", 81.080, 105.000],
    ["M9", 81.080, 107.000],
    ["M9", 81.080, 143.000],
    ["M9", 81.080, 145.000],
    ["M9", 81.080, 147.000],
    ["M9", 81.080, 149.000],
    ["M9", 81.080, 151.000],
    ["M9", 81.080, 153.000],
    ["M9", 81.080, 155.000],
    ["M9", 81.080, 157.000],
    ["M9", 81.080, 193.000],
    ["M9", 81.080, 195.000],
    ["M9", 81.080, 197.000],
    ["M9", 81.080, 199.000],
    ["M9", 81.080, 201.000],
    ["M9", 81.080, 203.000],
    ["M9", 81.080, 205.000],
    ["M9", 81.080, 207.000],
    ["M9", 131.080, 43.000],
    ["M9", 131.080, 45.000],
    ["M9", 131.080, 47.000],
    ["M9", 131.080, 49.000],
    ["M9", 131.080, 51.000],
    ["M9", 131.080, 53.000],
    ["M9", 131.080, 55.000],
    ["M9", 131.080, 57.000],
    ["M9", 131.080, 93.000],
    ["M9", 131.080, 95.000],
    ["M9", 131.080, 97.000],
    ["M9", 131.080, 99.000],
    ["M9", 131.080, 101.000],
    ["M9", 131.080, 103.000],
    ["M9", 131.080, 105.000],
    ["M9", 131.080, 107.000],
    ["M9", 131.080, 143.000],
    ["M9", 131.080, 145.000],
    ["M9", 131.080, 147.000],
    ["M9", 131.080, 149.000],
    ["M9", 131.080, 151.000],
    ["M9", 131.080, 153.000],
    ["M9", 131.080, 155.000],
    ["M9", 131.080, 157.000],
    ["M9", 131.080, 193.000],
    ["M9", 131.080, 195.000],
    ["M9", 131.080, 197.000],
    ["M9", 131.080, 199.000],
    ["M9", 131.080, 201.000],
    ["M9", 131.080, 203.000],
    ["M9", 131.080, 205.000],
    ["M9", 131.080, 207.000],
    ["M9", 181.080, 43.000],
    ["M9", 181.080, 45.000],
    ["M9", 181.080, 47.000],
    ["M9", 181.080, 49.000],
    ["M9", 181.080, 51.000],
    ["M9", 181.080, 53.000],
    ["M9", 181.080, 55.000],
    ["M9", 181.080, 57.000],
    ["M9", 181.080, 93.000],
    ["M9", 181.080, 95.000],
    ["M9", 181.080, 97.000],
    ["M9", 181.080, 99.000],
    ["M9", 181.080, 101.000],
    ["M9", 181.080, 103.000],
    ["M9", 181.080, 105.000],
    ["M9", 181.080, 107.000],
    ["M9", 181.080, 143.000],
    ["M9", 181.080, 145.000],
    ["M9", 181.080, 147.000],
    ["M9", 181.080, 149.000],
    ["M9", 181.080, 151.000],
    ["M9", 181.080, 153.000],
    ["M9", 181.080, 155.000],
    ["M9", 181.080, 157.000],
    ["M9", 181.080, 193.000],
    ["M9", 181.080, 195.000],
    ["M9", 181.080, 197.000],
    ["M9", 181.080, 199.000],
    ["M9", 181.080, 201.000],
    ["M9", 181.080, 203.000],
    ["M9", 181.080, 205.000],
    ["M9", 181.080, 207.000],
    ["M9", 231.080, 43.000],
    ["M9", 231.080, 45.000],
    ["M9", 231.080, 47.000],
    ["M9", 231.080, 49.000],
    ["M9", 231.080, 51.000],
    ["M9", 231.080, 53.000],
    ["M9", 231.080, 55.000],
    ["M9", 231.080, 57.000],
    ["M9", 231.080, 93.000],
    ["M9", 231.080, 95.000],
    ["M9", 231.080, 97.000],
    ["M9", 231.080, 99.000],
    ["M9", 231.080, 101.000],
    ["M9", 231.080, 103.000],
    ["M9", 231.080, 105.000],
    ["M9", 231.080, 107.000],
    ["M9", 231.080, 143.000],
    ["M9", 231.080, 145.000],
    ["M9", 231.080, 147.000],
    ["M9", 231.080, 149.000],
    ["M9", 231.080, 151.000],
    ["M9", 231.080, 153.000],
    ["M9", 231.080, 155.000],
    ["M9", 231.080, 157.000],
    ["M9", 231.080, 193.000],
    ["M9", 231.080, 195.000],
    ["M9", 231.080, 197.000],
    ["M9", 231.080, 199.000],
    ["M9", 231.080, 201.000],
    ["M9", 231.080, 203.000],
    ["M9", 231.080, 205.000],
    ["M9", 231.080, 207.000],
    ["M9", 281.080, 43.000],
    ["M9", 281.080, 45.000],
    ["M9", 281.080, 47.000],
    ["M9", 281.080, 49.000],
    ["M9", 281.080, 51.000],
    ["M9", 281.080, 53.000],
    ["M9", 281.080, 55.000],
    ["M9", 281.080, 57.000],
    ["M9", 281.080, 93.000],
    ["M9", 281.080, 95.000],
    ["M9", 281.080, 97.000],
    ["M9", 281.080, 99.000],
    ["M9", 281.080, 101.000],
    ["M9", 281.080, 103.000],
    ["M9", 281.080, 105.000],
    ["M9", 281.080, 107.000],
    ["M9", 281.080, 143.000],
    ["M9", 281.080, 145.000],
    ["M9", 281.080, 147.000],
    ["M9", 281.080, 149.000],
    ["M9", 281.080, 151.000],
    ["M9", 281.080, 153.000],
    ["M9", 281.080, 155.000],
    ["M9", 281.080, 157.000],
    ["M9", 281.080, 193.000],
    ["M9", 281.080, 195.000],
    ["M9", 281.080, 197.000],
    ["M9", 281.080, 199.000],
    ["M9", 281.080, 201.000],
    ["M9", 281.080, 203.000],
    ["M9", 281.080, 205.000],
    ["M9", 281.080, 207.000],
]
