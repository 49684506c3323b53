[power]
sources.VDD = [
  ["M9", 40.160, 14.667],
  ["M9", 40.160, 20.000],
  ["M9", 40.160, 25.333],
  ["M9", 40.160, 54.667],
  ["M9", 40.160, 60.000],
  ["M9", 40.160, 65.333],
  ["M9", 40.160, 94.667],
  ["M9", 40.160, 100.000],
  ["M9", 40.160, 105.333],
  ["M9", 40.160, 134.667],
  ["M9", 40.160, 140.000],
  ["M9", 40.160, 145.333],
  ["M9", 40.160, 174.667],
  ["M9", 40.160, 180.000],
  ["M9", 40.160, 185.333],
  ["M9", 80.160, 14.667],
  ["M9", 80.160, 20.000],
  ["M9", 80.160, 25.333],
  ["M9", 80.160, 54.667],
  ["M9", 80.160, 60.000],
  ["M9", 80.160, 65.333],
  ["M9", 80.160, 94.667],
  ["M9", 80.160, 100.000],
  ["M9", 80.160, 105.333],
  ["M9", 80.160, 134.667],
  ["M9", 80.160, 140.000],
  ["M9", 80.160, 145.333],
  ["M9", 80.160, 174.667],
  ["M9", 80.160, 180.000],
  ["M9", 80.160, 185.333],
  ["M9", 120.160, 14.667],
  ["M9", 120.160, 20.000],
  ["M9", 120.160, 25.333],
  ["M9", 120.160, 54.667],
  ["M9", 120.160, 60.000],
  ["M9", 120.160, 65.333],
  ["M9", 120.160, 94.667],
  ["M9", 120.160, 100.000],
  ["M9", 120.160, 105.333],
  ["M9", 120.160, 134.667],
  ["M9", 120.160, 140.000],
  ["M9", 120.160, 145.333],
  ["M9", 120.160, 174.667],
  ["M9", 120.160, 180.000],
  ["M9", 120.160, 185.333],
  ["M9", 160.160, 14.667],
  ["M9", 160.160, 20.000],
  ["M9", 160.160, 25.333],
  ["M9", 160.160, 54.667],
  ["M9", 160.160, 60.000],
  ["M9", 160.160, 65.333],
  ["M9", 160.160, 94.667],
  ["M9", 160.160, 100.000],
  ["M9", 160.160, 105.333],
  ["M9", 160.160, 134.667],
  ["M9", 160.160, 140.000],
  ["M9", 160.160, 145.333],
  ["M9", 160.160, 174.667],
  ["M9", 160.160, 180.000],
  ["M9", 160.160, 185.333],
  ["M9", 200.160, 14.667],
  ["M9", 200.160, 20.000],
  ["M9", 200.160, 25.333],
  ["M9", 200.160, 54.667],
  ["M9", 200.160, 60.000],
  ["M9", 200.160, 65.333],
  ["M9", 200.160, 94.667],
  ["M9", 200.160, 100.000],
  ["M9", 200.160, 105.333],
  ["M9", 200.160, 134.667],
  ["M9", 200.160, 140.000],
  ["M9", 200.160, 145.333],
  ["M9", 200.160, 174.667],
  ["M9", 200.160, 180.000],
  ["M9", 200.160, 185.333],
  ["M9", 240.160, 14.667],
  ["M9", 240.160, 20.000],
  ["M9", 240.160, 25.333],
  ["M9", 240.160, 54.667],
  ["M9", 240.160, 60.000],
  ["M9", 240.160, 65.333],
  ["M9", 240.160, 94.667],
  ["M9", 240.160, 100.000],
  ["M9", 240.160, 105.333],
  ["M9", 240.160, 134.667],
  ["M9", 240.160, 140.000],
  ["M9", 240.160, 145.333],
  ["M9", 240.160, 174.667],
  ["M9", 240.160, 180.000],
  ["M9", 240.160, 185.333],
  ["M9", 280.160, 14.667],
  ["M9", 280.160, 20.000],
  ["M9", 280.160, 25.333],
  ["M9", 280.160, 54.667],
  ["M9", 280.160, 60.000],
  ["M9", 280.160, 65.333],
  ["M9", 280.160, 94.667],
  ["M9", 280.160, 100.000],
  ["M9", 280.160, 105.333],
  ["M9", 280.160, 134.667],
  ["M9", 280.160, 140.000],
  ["M9", 280.160, 145.333],
  ["M9", 280.160, 174.667],
  ["M9", 280.160, 180.000],
  ["M9", 280.160, 185.333],
  ["M9", 320.160, 14.667],
  ["M9", 320.160, 20.000],
  ["M9", 320.160, 25.333],
  ["M9", 320.160, 54.667],
  ["M9", 320.160, 60.000],
  ["M9", 320.160, 65.333],
  ["M9", 320.160, 94.667],
  ["M9", 320.160, 100.000],
  ["M9", 320.160, 105.333],
  ["M9", 320.160, 134.667],
  ["M9", 320.160, 140.000],
  ["M9", 320.160, 145.333],
  ["M9", 320.160, 174.667],
  ["M9", 320.160, 180.000],
  ["M9", 320.160, 185.333],
]
sources.VSS = [
  ["M9", 20.160, 34.667],
  ["M9", 20.160, 40.000],
  ["M9", 20.160, 45.333],
  ["M9", 20.160, 74.667],
  ["M9", 20.160, 80.000],
  ["M9", 20.160, 85.333],
  ["M9", 20.160, 114.667],
  ["M9", 20.160, 120.000],
  ["M9", 20.160, 125.333],
  ["M9", 20.160, 154.667],
  ["M9", 20.160, 160.000],
  ["M9", 20.160, 165.333],
  ["M9", 20.160, 194.667],
  ["M9", 20.160, 200.000],
  ["M9", 20.160, 205.333],
  ["M9", 60.160, 34.667],
  ["M9", 60.160, 40.000],
  ["M9", 60.160, 45.333],
  ["M9", 60.160, 74.667],
  ["M9", 60.160, 80.000],
  ["M9", 60.160, 85.333],
  ["M9", 60.160, 114.667],
  ["M9", 60.160, 120.000],
  ["M9", 60.160, 125.333],
  ["M9", 60.160, 154.667],
  ["M9", 60.160, 160.000],
  ["M9", 60.160, 165.333],
  ["M9", 60.160, 194.667],
  ["M9", 60.160, 200.000],
  ["M9", 60.160, 205.333],
  ["M9", 100.160, 34.667],
  ["M9", 100.160, 40.000],
  ["M9", 100.160, 45.333],
  ["M9", 100.160, 74.667],
  ["M9", 100.160, 80.000],
  ["M9", 100.160, 85.333],
  ["M9", 100.160, 114.667],
  ["M9", 100.160, 120.000],
  ["M9", 100.160, 125.333],
  ["M9", 100.160, 154.667],
  ["M9", 100.160, 160.000],
  ["M9", 100.160, 165.333],
  ["M9", 100.160, 194.667],
  ["M9", 100.160, 200.000],
  ["M9", 100.160, 205.333],
  ["M9", 140.160, 34.667],
  ["M9", 140.160, 40.000],
  ["M9", 140.160, 45.333],
  ["M9", 140.160, 74.667],
  ["M9", 140.160, 80.000],
  ["M9", 140.160, 85.333],
  ["M9", 140.160, 114.667],
  ["M9", 140.160, 120.000],
  ["M9", 140.160, 125.333],
  ["M9", 140.160, 154.667],
  ["M9", 140.160, 160.000],
  ["M9", 140.160, 165.333],
  ["M9", 140.160, 194.667],
  ["M9", 140.160, 200.000],
  ["M9", 140.160, 205.333],
  ["M9", 180.160, 34.667],
  ["M9", 180.160, 40.000],
  ["M9", 180.160, 45.333],
  ["M9", 180.160, 74.667],
  ["M9", 180.160, 80.000],
  ["M9", 180.160, 85.333],
  ["M9", 180.160, 114.667],
  ["M9", 180.160, 120.000],
  ["M9", 180.160, 125.333],
  ["M9", 180.160, 154.667],
  ["M9", 180.160, 160.000],
  ["M9", 180.160, 165.333],
  ["M9", 180.160, 194.667],
  ["M9", 180.160, 200.000],
  ["M9", 180.160, 205.333],
  ["M9", 220.160, 34.667],
  ["M9", 220.160, 40.000],
  ["M9", 220.160, 45.333],
  ["M9", 220.160, 74.667],
  ["M9", 220.160, 80.000],
  ["M9", 220.160, 85.333],
  ["M9", 220.160, 114.667],
  ["M9", 220.160, 120.000],
  ["M9", 220.160, 125.333],
  ["M9", 220.160, 154.667],
  ["M9", 220.160, 160.000],
  ["M9", 220.160, 165.333],
  ["M9", 220.160, 194.667],
  ["M9", 220.160, 200.000],
  ["M9", 220.160, 205.333],
  ["M9", 260.160, 34.667],
  ["M9", 260.160, 40.000],
  ["M9", 260.160, 45.333],
  ["M9", 260.160, 74.667],
  ["M9", 260.160, 80.000],
  ["M9", 260.160, 85.333],
  ["M9", 260.160, 114.667],
  ["M9", 260.160, 120.000],
  ["M9", 260.160, 125.333],
  ["M9", 260.160, 154.667],
  ["M9", 260.160, 160.000],
  ["M9", 260.160, 165.333],
  ["M9", 260.160, 194.667],
  ["M9", 260.160, 200.000],
  ["M9", 260.160, 205.333],
  ["M9", 300.160, 34.667],
  ["M9", 300.160, 40.000],
  ["M9", 300.160, 45.333],
  ["M9", 300.160, 74.667],
  ["M9", 300.160, 80.000],
  ["M9", 300.160, 85.333],
  ["M9", 300.160, 114.667],
  ["M9", 300.160, 120.000],
  ["M9", 300.160, 125.333],
  ["M9", 300.160, 154.667],
  ["M9", 300.160, 160.000],
  ["M9", 300.160, 165.333],
  ["M9", 300.160, 194.667],
  ["M9", 300.160, 200.000],
  ["M9", 300.160, 205.333],
]
