# Written by flow/top/pdn_finish.tcl from the top's floorplan; make power_sources LEVEL=top compares it.
[power]
sources.VDD = [["M9", 20.448, 23.305], ["M9", 20.448, 28.405], ["M9", 20.448, 33.505], ["M9", 60.448, 23.305], ["M9", 60.448, 28.405], ["M9", 60.448, 33.505], ["M9", 100.448, 23.305], ["M9", 100.448, 28.405], ["M9", 100.448, 33.505], ["M9", 140.448, 23.305], ["M9", 140.448, 28.405], ["M9", 140.448, 33.505], ["M9", 180.448, 23.305], ["M9", 180.448, 28.405], ["M9", 180.448, 33.505], ["M9", 220.448, 23.305], ["M9", 220.448, 28.405], ["M9", 220.448, 33.505], ["M9", 260.448, 23.305], ["M9", 260.448, 28.405], ["M9", 260.448, 33.505], ["M9", 300.448, 23.305], ["M9", 300.448, 28.405], ["M9", 300.448, 33.505], ["M9", 340.448, 23.305], ["M9", 340.448, 28.405], ["M9", 340.448, 33.505], ["M9", 380.448, 23.305], ["M9", 380.448, 28.405], ["M9", 380.448, 33.505], ["M9", 420.448, 23.305], ["M9", 420.448, 28.405], ["M9", 420.448, 33.505], ["M9", 460.448, 23.305], ["M9", 460.448, 28.405], ["M9", 460.448, 33.505], ["M9", 500.448, 23.305], ["M9", 500.448, 28.405], ["M9", 500.448, 33.505], ["M9", 540.448, 23.305], ["M9", 540.448, 28.405], ["M9", 540.448, 33.505], ["M9", 20.448, 63.305], ["M9", 20.448, 68.405], ["M9", 20.448, 73.505], ["M9", 60.448, 63.305], ["M9", 60.448, 68.405], ["M9", 60.448, 73.505], ["M9", 100.448, 63.305], ["M9", 100.448, 68.405], ["M9", 100.448, 73.505], ["M9", 140.448, 63.305], ["M9", 140.448, 68.405], ["M9", 140.448, 73.505], ["M9", 180.448, 63.305], ["M9", 180.448, 68.405], ["M9", 180.448, 73.505], ["M9", 220.448, 63.305], ["M9", 220.448, 68.405], ["M9", 220.448, 73.505], ["M9", 260.448, 63.305], ["M9", 260.448, 68.405], ["M9", 260.448, 73.505], ["M9", 300.448, 63.305], ["M9", 300.448, 68.405], ["M9", 300.448, 73.505], ["M9", 340.448, 63.305], ["M9", 340.448, 68.405], ["M9", 340.448, 73.505], ["M9", 380.448, 63.305], ["M9", 380.448, 68.405], ["M9", 380.448, 73.505], ["M9", 420.448, 63.305], ["M9", 420.448, 68.405], ["M9", 420.448, 73.505], ["M9", 460.448, 63.305], ["M9", 460.448, 68.405], ["M9", 460.448, 73.505], ["M9", 500.448, 63.305], ["M9", 500.448, 68.405], ["M9", 500.448, 73.505], ["M9", 540.448, 63.305], ["M9", 540.448, 68.405], ["M9", 540.448, 73.505], ["M9", 20.448, 103.305], ["M9", 20.448, 108.405], ["M9", 20.448, 113.505], ["M9", 60.448, 103.305], ["M9", 60.448, 108.405], ["M9", 60.448, 113.505], ["M9", 100.448, 103.305], ["M9", 100.448, 108.405], ["M9", 100.448, 113.505], ["M9", 140.448, 103.305], ["M9", 140.448, 108.405], ["M9", 140.448, 113.505], ["M9", 180.448, 103.305], ["M9", 180.448, 108.405], ["M9", 180.448, 113.505], ["M9", 220.448, 103.305], ["M9", 220.448, 108.405], ["M9", 220.448, 113.505], ["M9", 260.448, 103.305], ["M9", 260.448, 108.405], ["M9", 260.448, 113.505], ["M9", 300.448, 103.305], ["M9", 300.448, 108.405], ["M9", 300.448, 113.505], ["M9", 340.448, 103.305], ["M9", 340.448, 108.405], ["M9", 340.448, 113.505], ["M9", 380.448, 103.305], ["M9", 380.448, 108.405], ["M9", 380.448, 113.505], ["M9", 420.448, 103.305], ["M9", 420.448, 108.405], ["M9", 420.448, 113.505], ["M9", 460.448, 103.305], ["M9", 460.448, 108.405], ["M9", 460.448, 113.505], ["M9", 500.448, 103.305], ["M9", 500.448, 108.405], ["M9", 500.448, 113.505], ["M9", 540.448, 103.305], ["M9", 540.448, 108.405], ["M9", 540.448, 113.505], ["M9", 20.448, 143.305], ["M9", 20.448, 148.405], ["M9", 20.448, 153.505], ["M9", 60.448, 143.305], ["M9", 60.448, 148.405], ["M9", 60.448, 153.505], ["M9", 100.448, 143.305], ["M9", 100.448, 148.405], ["M9", 100.448, 153.505], ["M9", 140.448, 143.305], ["M9", 140.448, 148.405], ["M9", 140.448, 153.505], ["M9", 180.448, 143.305], ["M9", 180.448, 148.405], ["M9", 180.448, 153.505], ["M9", 220.448, 143.305], ["M9", 220.448, 148.405], ["M9", 220.448, 153.505], ["M9", 244.448, 143.305], ["M9", 244.448, 148.405], ["M9", 244.448, 153.505], ["M9", 316.448, 143.305], ["M9", 316.448, 148.405], ["M9", 316.448, 153.505], ["M9", 340.448, 143.305], ["M9", 340.448, 148.405], ["M9", 340.448, 153.505], ["M9", 380.448, 143.305], ["M9", 380.448, 148.405], ["M9", 380.448, 153.505], ["M9", 420.448, 143.305], ["M9", 420.448, 148.405], ["M9", 420.448, 153.505], ["M9", 460.448, 143.305], ["M9", 460.448, 148.405], ["M9", 460.448, 153.505], ["M9", 500.448, 143.305], ["M9", 500.448, 148.405], ["M9", 500.448, 153.505], ["M9", 540.448, 143.305], ["M9", 540.448, 148.405], ["M9", 540.448, 153.505], ["M9", 20.448, 183.305], ["M9", 20.448, 188.405], ["M9", 20.448, 193.505], ["M9", 60.448, 183.305], ["M9", 60.448, 188.405], ["M9", 60.448, 193.505], ["M9", 100.448, 183.305], ["M9", 100.448, 188.405], ["M9", 100.448, 193.505], ["M9", 140.448, 183.305], ["M9", 140.448, 188.405], ["M9", 140.448, 193.505], ["M9", 180.448, 183.305], ["M9", 180.448, 188.405], ["M9", 180.448, 193.505], ["M9", 220.448, 183.305], ["M9", 220.448, 188.405], ["M9", 220.448, 193.505], ["M9", 244.448, 183.305], ["M9", 244.448, 188.405], ["M9", 244.448, 193.505], ["M9", 316.448, 183.305], ["M9", 316.448, 188.405], ["M9", 316.448, 193.505], ["M9", 340.448, 183.305], ["M9", 340.448, 188.405], ["M9", 340.448, 193.505], ["M9", 380.448, 183.305], ["M9", 380.448, 188.405], ["M9", 380.448, 193.505], ["M9", 420.448, 183.305], ["M9", 420.448, 188.405], ["M9", 420.448, 193.505], ["M9", 460.448, 183.305], ["M9", 460.448, 188.405], ["M9", 460.448, 193.505], ["M9", 500.448, 183.305], ["M9", 500.448, 188.405], ["M9", 500.448, 193.505], ["M9", 540.448, 183.305], ["M9", 540.448, 188.405], ["M9", 540.448, 193.505]]
sources.VSS = [["M9", 40.448, 8.405], ["M9", 40.448, 13.505], ["M9", 80.448, 8.405], ["M9", 80.448, 13.505], ["M9", 120.448, 8.405], ["M9", 120.448, 13.505], ["M9", 160.448, 8.405], ["M9", 160.448, 13.505], ["M9", 200.448, 8.405], ["M9", 200.448, 13.505], ["M9", 240.448, 8.405], ["M9", 240.448, 13.505], ["M9", 280.448, 8.405], ["M9", 280.448, 13.505], ["M9", 320.448, 8.405], ["M9", 320.448, 13.505], ["M9", 360.448, 8.405], ["M9", 360.448, 13.505], ["M9", 400.448, 8.405], ["M9", 400.448, 13.505], ["M9", 440.448, 8.405], ["M9", 440.448, 13.505], ["M9", 480.448, 8.405], ["M9", 480.448, 13.505], ["M9", 520.448, 8.405], ["M9", 520.448, 13.505], ["M9", 40.448, 43.305], ["M9", 40.448, 48.405], ["M9", 40.448, 53.505], ["M9", 80.448, 43.305], ["M9", 80.448, 48.405], ["M9", 80.448, 53.505], ["M9", 120.448, 43.305], ["M9", 120.448, 48.405], ["M9", 120.448, 53.505], ["M9", 160.448, 43.305], ["M9", 160.448, 48.405], ["M9", 160.448, 53.505], ["M9", 200.448, 43.305], ["M9", 200.448, 48.405], ["M9", 200.448, 53.505], ["M9", 240.448, 43.305], ["M9", 240.448, 48.405], ["M9", 240.448, 53.505], ["M9", 280.448, 43.305], ["M9", 280.448, 48.405], ["M9", 280.448, 53.505], ["M9", 320.448, 43.305], ["M9", 320.448, 48.405], ["M9", 320.448, 53.505], ["M9", 360.448, 43.305], ["M9", 360.448, 48.405], ["M9", 360.448, 53.505], ["M9", 400.448, 43.305], ["M9", 400.448, 48.405], ["M9", 400.448, 53.505], ["M9", 440.448, 43.305], ["M9", 440.448, 48.405], ["M9", 440.448, 53.505], ["M9", 480.448, 43.305], ["M9", 480.448, 48.405], ["M9", 480.448, 53.505], ["M9", 520.448, 43.305], ["M9", 520.448, 48.405], ["M9", 520.448, 53.505], ["M9", 40.448, 83.305], ["M9", 40.448, 88.405], ["M9", 40.448, 93.505], ["M9", 80.448, 83.305], ["M9", 80.448, 88.405], ["M9", 80.448, 93.505], ["M9", 120.448, 83.305], ["M9", 120.448, 88.405], ["M9", 120.448, 93.505], ["M9", 160.448, 83.305], ["M9", 160.448, 88.405], ["M9", 160.448, 93.505], ["M9", 200.448, 83.305], ["M9", 200.448, 88.405], ["M9", 200.448, 93.505], ["M9", 240.448, 83.305], ["M9", 240.448, 88.405], ["M9", 240.448, 93.505], ["M9", 280.448, 83.305], ["M9", 280.448, 88.405], ["M9", 280.448, 93.505], ["M9", 320.448, 83.305], ["M9", 320.448, 88.405], ["M9", 320.448, 93.505], ["M9", 360.448, 83.305], ["M9", 360.448, 88.405], ["M9", 360.448, 93.505], ["M9", 400.448, 83.305], ["M9", 400.448, 88.405], ["M9", 400.448, 93.505], ["M9", 440.448, 83.305], ["M9", 440.448, 88.405], ["M9", 440.448, 93.505], ["M9", 480.448, 83.305], ["M9", 480.448, 88.405], ["M9", 480.448, 93.505], ["M9", 520.448, 83.305], ["M9", 520.448, 88.405], ["M9", 520.448, 93.505], ["M9", 40.448, 123.305], ["M9", 40.448, 128.405], ["M9", 40.448, 133.505], ["M9", 80.448, 123.305], ["M9", 80.448, 128.405], ["M9", 80.448, 133.505], ["M9", 120.448, 123.305], ["M9", 120.448, 128.405], ["M9", 120.448, 133.505], ["M9", 160.448, 123.305], ["M9", 160.448, 128.405], ["M9", 160.448, 133.505], ["M9", 200.448, 123.305], ["M9", 200.448, 128.405], ["M9", 200.448, 133.505], ["M9", 240.448, 123.305], ["M9", 240.448, 128.405], ["M9", 240.448, 133.505], ["M9", 280.448, 123.305], ["M9", 280.448, 128.405], ["M9", 280.448, 133.505], ["M9", 320.448, 123.305], ["M9", 320.448, 128.405], ["M9", 320.448, 133.505], ["M9", 360.448, 123.305], ["M9", 360.448, 128.405], ["M9", 360.448, 133.505], ["M9", 400.448, 123.305], ["M9", 400.448, 128.405], ["M9", 400.448, 133.505], ["M9", 440.448, 123.305], ["M9", 440.448, 128.405], ["M9", 440.448, 133.505], ["M9", 480.448, 123.305], ["M9", 480.448, 128.405], ["M9", 480.448, 133.505], ["M9", 520.448, 123.305], ["M9", 520.448, 128.405], ["M9", 520.448, 133.505], ["M9", 40.448, 163.305], ["M9", 40.448, 168.405], ["M9", 40.448, 173.505], ["M9", 80.448, 163.305], ["M9", 80.448, 168.405], ["M9", 80.448, 173.505], ["M9", 120.448, 163.305], ["M9", 120.448, 168.405], ["M9", 120.448, 173.505], ["M9", 160.448, 163.305], ["M9", 160.448, 168.405], ["M9", 160.448, 173.505], ["M9", 200.448, 163.305], ["M9", 200.448, 168.405], ["M9", 200.448, 173.505], ["M9", 240.448, 163.305], ["M9", 240.448, 168.405], ["M9", 240.448, 173.505], ["M9", 320.448, 163.305], ["M9", 320.448, 168.405], ["M9", 320.448, 173.505], ["M9", 360.448, 163.305], ["M9", 360.448, 168.405], ["M9", 360.448, 173.505], ["M9", 400.448, 163.305], ["M9", 400.448, 168.405], ["M9", 400.448, 173.505], ["M9", 440.448, 163.305], ["M9", 440.448, 168.405], ["M9", 440.448, 173.505], ["M9", 480.448, 163.305], ["M9", 480.448, 168.405], ["M9", 480.448, 173.505], ["M9", 520.448, 163.305], ["M9", 520.448, 168.405], ["M9", 520.448, 173.505], ["M9", 40.448, 203.305], ["M9", 40.448, 208.405], ["M9", 40.448, 213.505], ["M9", 80.448, 203.305], ["M9", 80.448, 208.405], ["M9", 80.448, 213.505], ["M9", 120.448, 203.305], ["M9", 120.448, 208.405], ["M9", 120.448, 213.505], ["M9", 160.448, 203.305], ["M9", 160.448, 208.405], ["M9", 160.448, 213.505], ["M9", 200.448, 203.305], ["M9", 200.448, 208.405], ["M9", 200.448, 213.505], ["M9", 240.448, 203.305], ["M9", 240.448, 208.405], ["M9", 240.448, 213.505], ["M9", 320.448, 203.305], ["M9", 320.448, 208.405], ["M9", 320.448, 213.505], ["M9", 360.448, 203.305], ["M9", 360.448, 208.405], ["M9", 360.448, 213.505], ["M9", 400.448, 203.305], ["M9", 400.448, 208.405], ["M9", 400.448, 213.505], ["M9", 440.448, 203.305], ["M9", 440.448, 208.405], ["M9", 440.448, 213.505], ["M9", 480.448, 203.305], ["M9", 480.448, 208.405], ["M9", 480.448, 213.505], ["M9", 520.448, 203.305], ["M9", 520.448, 208.405], ["M9", 520.448, 213.505]]
sources.VDDA = [["M9", 271.448, 171.730], ["M9", 289.448, 195.730]]
sources.VSSA = [["M9", 289.448, 171.730], ["M9", 271.448, 195.730]]
