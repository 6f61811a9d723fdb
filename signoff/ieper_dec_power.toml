# Written by flow/scripts/pdn_ieper_dec.tcl: bumps at 50.0 um per rail, 16.0 um pads

[power]
sources.VDD = [["M9", 38.400, 10.670], ["M9", 38.400, 5.070], ["M9", 32.800, 10.670], ["M9", 32.800, 5.070], ["M9", 27.200, 10.670], ["M9", 27.200, 5.070], ["M9", 38.400, 61.070], ["M9", 38.400, 55.470], ["M9", 32.800, 61.070], ["M9", 32.800, 55.470], ["M9", 27.200, 61.070], ["M9", 27.200, 55.470], ["M9", 38.400, 111.470], ["M9", 38.400, 105.870], ["M9", 38.400, 100.270], ["M9", 32.800, 111.470], ["M9", 32.800, 105.870], ["M9", 32.800, 100.270], ["M9", 27.200, 111.470], ["M9", 27.200, 105.870], ["M9", 27.200, 100.270], ["M9", 38.400, 161.870], ["M9", 38.400, 156.270], ["M9", 38.400, 150.670], ["M9", 32.800, 161.870], ["M9", 32.800, 156.270], ["M9", 32.800, 150.670], ["M9", 27.200, 161.870], ["M9", 27.200, 156.270], ["M9", 27.200, 150.670], ["M9", 38.400, 212.270], ["M9", 38.400, 206.670], ["M9", 38.400, 201.070], ["M9", 32.800, 212.270], ["M9", 32.800, 206.670], ["M9", 32.800, 201.070], ["M9", 27.200, 212.270], ["M9", 27.200, 206.670], ["M9", 27.200, 201.070], ["M9", 38.400, 262.670], ["M9", 38.400, 257.070], ["M9", 38.400, 251.470], ["M9", 32.800, 262.670], ["M9", 32.800, 257.070], ["M9", 32.800, 251.470], ["M9", 27.200, 262.670], ["M9", 27.200, 257.070], ["M9", 27.200, 251.470], ["M9", 88.800, 10.670], ["M9", 88.800, 5.070], ["M9", 83.200, 10.670], ["M9", 83.200, 5.070], ["M9", 77.600, 10.670], ["M9", 77.600, 5.070], ["M9", 88.800, 61.070], ["M9", 88.800, 55.470], ["M9", 83.200, 61.070], ["M9", 83.200, 55.470], ["M9", 77.600, 61.070], ["M9", 77.600, 55.470], ["M9", 88.800, 111.470], ["M9", 88.800, 105.870], ["M9", 88.800, 100.270], ["M9", 83.200, 111.470], ["M9", 83.200, 105.870], ["M9", 83.200, 100.270], ["M9", 77.600, 111.470], ["M9", 77.600, 105.870], ["M9", 77.600, 100.270], ["M9", 88.800, 161.870], ["M9", 88.800, 156.270], ["M9", 88.800, 150.670], ["M9", 83.200, 161.870], ["M9", 83.200, 156.270], ["M9", 83.200, 150.670], ["M9", 77.600, 161.870], ["M9", 77.600, 156.270], ["M9", 77.600, 150.670], ["M9", 88.800, 212.270], ["M9", 88.800, 206.670], ["M9", 88.800, 201.070], ["M9", 83.200, 212.270], ["M9", 83.200, 206.670], ["M9", 83.200, 201.070], ["M9", 77.600, 212.270], ["M9", 77.600, 206.670], ["M9", 77.600, 201.070], ["M9", 88.800, 262.670], ["M9", 88.800, 257.070], ["M9", 88.800, 251.470], ["M9", 83.200, 262.670], ["M9", 83.200, 257.070], ["M9", 83.200, 251.470], ["M9", 77.600, 262.670], ["M9", 77.600, 257.070], ["M9", 77.600, 251.470], ["M9", 139.200, 10.670], ["M9", 139.200, 5.070], ["M9", 133.600, 10.670], ["M9", 133.600, 5.070], ["M9", 128.000, 10.670], ["M9", 128.000, 5.070], ["M9", 139.200, 61.070], ["M9", 139.200, 55.470], ["M9", 133.600, 61.070], ["M9", 133.600, 55.470], ["M9", 128.000, 61.070], ["M9", 128.000, 55.470], ["M9", 139.200, 111.470], ["M9", 139.200, 105.870], ["M9", 139.200, 100.270], ["M9", 133.600, 111.470], ["M9", 133.600, 105.870], ["M9", 133.600, 100.270], ["M9", 128.000, 111.470], ["M9", 128.000, 105.870], ["M9", 128.000, 100.270], ["M9", 139.200, 161.870], ["M9", 139.200, 156.270], ["M9", 139.200, 150.670], ["M9", 133.600, 161.870], ["M9", 133.600, 156.270], ["M9", 133.600, 150.670], ["M9", 128.000, 161.870], ["M9", 128.000, 156.270], ["M9", 128.000, 150.670], ["M9", 139.200, 212.270], ["M9", 139.200, 206.670], ["M9", 139.200, 201.070], ["M9", 133.600, 212.270], ["M9", 133.600, 206.670], ["M9", 133.600, 201.070], ["M9", 128.000, 212.270], ["M9", 128.000, 206.670], ["M9", 128.000, 201.070], ["M9", 139.200, 262.670], ["M9", 139.200, 257.070], ["M9", 139.200, 251.470], ["M9", 133.600, 262.670], ["M9", 133.600, 257.070], ["M9", 133.600, 251.470], ["M9", 128.000, 262.670], ["M9", 128.000, 257.070], ["M9", 128.000, 251.470], ["M9", 189.600, 10.670], ["M9", 189.600, 5.070], ["M9", 184.000, 10.670], ["M9", 184.000, 5.070], ["M9", 178.400, 10.670], ["M9", 178.400, 5.070], ["M9", 189.600, 61.070], ["M9", 189.600, 55.470], ["M9", 184.000, 61.070], ["M9", 184.000, 55.470], ["M9", 178.400, 61.070], ["M9", 178.400, 55.470], ["M9", 189.600, 111.470], ["M9", 189.600, 105.870], ["M9", 189.600, 100.270], ["M9", 184.000, 111.470], ["M9", 184.000, 105.870], ["M9", 184.000, 100.270], ["M9", 178.400, 111.470], ["M9", 178.400, 105.870], ["M9", 178.400, 100.270], ["M9", 189.600, 161.870], ["M9", 189.600, 156.270], ["M9", 189.600, 150.670], ["M9", 184.000, 161.870], ["M9", 184.000, 156.270], ["M9", 184.000, 150.670], ["M9", 178.400, 161.870], ["M9", 178.400, 156.270], ["M9", 178.400, 150.670], ["M9", 189.600, 212.270], ["M9", 189.600, 206.670], ["M9", 189.600, 201.070], ["M9", 184.000, 212.270], ["M9", 184.000, 206.670], ["M9", 184.000, 201.070], ["M9", 178.400, 212.270], ["M9", 178.400, 206.670], ["M9", 178.400, 201.070], ["M9", 189.600, 262.670], ["M9", 189.600, 257.070], ["M9", 189.600, 251.470], ["M9", 184.000, 262.670], ["M9", 184.000, 257.070], ["M9", 184.000, 251.470], ["M9", 178.400, 262.670], ["M9", 178.400, 257.070], ["M9", 178.400, 251.470], ["M9", 240.000, 10.670], ["M9", 240.000, 5.070], ["M9", 234.400, 10.670], ["M9", 234.400, 5.070], ["M9", 228.800, 10.670], ["M9", 228.800, 5.070], ["M9", 240.000, 61.070], ["M9", 240.000, 55.470], ["M9", 234.400, 61.070], ["M9", 234.400, 55.470], ["M9", 228.800, 61.070], ["M9", 228.800, 55.470], ["M9", 240.000, 111.470], ["M9", 240.000, 105.870], ["M9", 240.000, 100.270], ["M9", 234.400, 111.470], ["M9", 234.400, 105.870], ["M9", 234.400, 100.270], ["M9", 228.800, 111.470], ["M9", 228.800, 105.870], ["M9", 228.800, 100.270], ["M9", 240.000, 161.870], ["M9", 240.000, 156.270], ["M9", 240.000, 150.670], ["M9", 234.400, 161.870], ["M9", 234.400, 156.270], ["M9", 234.400, 150.670], ["M9", 228.800, 161.870], ["M9", 228.800, 156.270], ["M9", 228.800, 150.670], ["M9", 240.000, 212.270], ["M9", 240.000, 206.670], ["M9", 240.000, 201.070], ["M9", 234.400, 212.270], ["M9", 234.400, 206.670], ["M9", 234.400, 201.070], ["M9", 228.800, 212.270], ["M9", 228.800, 206.670], ["M9", 228.800, 201.070], ["M9", 240.000, 262.670], ["M9", 240.000, 257.070], ["M9", 240.000, 251.470], ["M9", 234.400, 262.670], ["M9", 234.400, 257.070], ["M9", 234.400, 251.470], ["M9", 228.800, 262.670], ["M9", 228.800, 257.070], ["M9", 228.800, 251.470], ["M9", 290.400, 10.670], ["M9", 290.400, 5.070], ["M9", 284.800, 10.670], ["M9", 284.800, 5.070], ["M9", 279.200, 10.670], ["M9", 279.200, 5.070], ["M9", 290.400, 61.070], ["M9", 290.400, 55.470], ["M9", 284.800, 61.070], ["M9", 284.800, 55.470], ["M9", 279.200, 61.070], ["M9", 279.200, 55.470], ["M9", 290.400, 111.470], ["M9", 290.400, 105.870], ["M9", 290.400, 100.270], ["M9", 284.800, 111.470], ["M9", 284.800, 105.870], ["M9", 284.800, 100.270], ["M9", 279.200, 111.470], ["M9", 279.200, 105.870], ["M9", 279.200, 100.270], ["M9", 290.400, 161.870], ["M9", 290.400, 156.270], ["M9", 290.400, 150.670], ["M9", 284.800, 161.870], ["M9", 284.800, 156.270], ["M9", 284.800, 150.670], ["M9", 279.200, 161.870], ["M9", 279.200, 156.270], ["M9", 279.200, 150.670], ["M9", 290.400, 212.270], ["M9", 290.400, 206.670], ["M9", 290.400, 201.070], ["M9", 284.800, 212.270], ["M9", 284.800, 206.670], ["M9", 284.800, 201.070], ["M9", 279.200, 212.270], ["M9", 279.200, 206.670], ["M9", 279.200, 201.070], ["M9", 290.400, 262.670], ["M9", 290.400, 257.070], ["M9", 290.400, 251.470], ["M9", 284.800, 262.670], ["M9", 284.800, 257.070], ["M9", 284.800, 251.470], ["M9", 279.200, 262.670], ["M9", 279.200, 257.070], ["M9", 279.200, 251.470], ["M9", 340.800, 10.670], ["M9", 340.800, 5.070], ["M9", 335.200, 10.670], ["M9", 335.200, 5.070], ["M9", 329.600, 10.670], ["M9", 329.600, 5.070], ["M9", 340.800, 61.070], ["M9", 340.800, 55.470], ["M9", 335.200, 61.070], ["M9", 335.200, 55.470], ["M9", 329.600, 61.070], ["M9", 329.600, 55.470], ["M9", 340.800, 111.470], ["M9", 340.800, 105.870], ["M9", 340.800, 100.270], ["M9", 335.200, 111.470], ["M9", 335.200, 105.870], ["M9", 335.200, 100.270], ["M9", 329.600, 111.470], ["M9", 329.600, 105.870], ["M9", 329.600, 100.270], ["M9", 340.800, 161.870], ["M9", 340.800, 156.270], ["M9", 340.800, 150.670], ["M9", 335.200, 161.870], ["M9", 335.200, 156.270], ["M9", 335.200, 150.670], ["M9", 329.600, 161.870], ["M9", 329.600, 156.270], ["M9", 329.600, 150.670], ["M9", 340.800, 212.270], ["M9", 340.800, 206.670], ["M9", 340.800, 201.070], ["M9", 335.200, 212.270], ["M9", 335.200, 206.670], ["M9", 335.200, 201.070], ["M9", 329.600, 212.270], ["M9", 329.600, 206.670], ["M9", 329.600, 201.070], ["M9", 340.800, 262.670], ["M9", 340.800, 257.070], ["M9", 340.800, 251.470], ["M9", 335.200, 262.670], ["M9", 335.200, 257.070], ["M9", 335.200, 251.470], ["M9", 329.600, 262.670], ["M9", 329.600, 257.070], ["M9", 329.600, 251.470], ["M9", 385.600, 10.670], ["M9", 385.600, 5.070], ["M9", 380.000, 10.670], ["M9", 380.000, 5.070], ["M9", 385.600, 61.070], ["M9", 385.600, 55.470], ["M9", 380.000, 61.070], ["M9", 380.000, 55.470], ["M9", 385.600, 111.470], ["M9", 385.600, 105.870], ["M9", 385.600, 100.270], ["M9", 380.000, 111.470], ["M9", 380.000, 105.870], ["M9", 380.000, 100.270], ["M9", 385.600, 161.870], ["M9", 385.600, 156.270], ["M9", 385.600, 150.670], ["M9", 380.000, 161.870], ["M9", 380.000, 156.270], ["M9", 380.000, 150.670], ["M9", 385.600, 212.270], ["M9", 385.600, 206.670], ["M9", 385.600, 201.070], ["M9", 380.000, 212.270], ["M9", 380.000, 206.670], ["M9", 380.000, 201.070], ["M9", 385.600, 262.670], ["M9", 385.600, 257.070], ["M9", 385.600, 251.470], ["M9", 380.000, 262.670], ["M9", 380.000, 257.070], ["M9", 380.000, 251.470], ["M9", 436.000, 10.670], ["M9", 436.000, 5.070], ["M9", 430.400, 10.670], ["M9", 430.400, 5.070], ["M9", 436.000, 61.070], ["M9", 436.000, 55.470], ["M9", 430.400, 61.070], ["M9", 430.400, 55.470], ["M9", 436.000, 111.470], ["M9", 436.000, 105.870], ["M9", 436.000, 100.270], ["M9", 430.400, 111.470], ["M9", 430.400, 105.870], ["M9", 430.400, 100.270], ["M9", 436.000, 161.870], ["M9", 436.000, 156.270], ["M9", 436.000, 150.670], ["M9", 430.400, 161.870], ["M9", 430.400, 156.270], ["M9", 430.400, 150.670], ["M9", 436.000, 212.270], ["M9", 436.000, 206.670], ["M9", 436.000, 201.070], ["M9", 430.400, 212.270], ["M9", 430.400, 206.670], ["M9", 430.400, 201.070], ["M9", 436.000, 262.670], ["M9", 436.000, 257.070], ["M9", 436.000, 251.470], ["M9", 430.400, 262.670], ["M9", 430.400, 257.070], ["M9", 430.400, 251.470], ["M9", 486.400, 10.670], ["M9", 486.400, 5.070], ["M9", 480.800, 10.670], ["M9", 480.800, 5.070], ["M9", 475.200, 10.670], ["M9", 475.200, 5.070], ["M9", 486.400, 61.070], ["M9", 486.400, 55.470], ["M9", 480.800, 61.070], ["M9", 480.800, 55.470], ["M9", 475.200, 61.070], ["M9", 475.200, 55.470], ["M9", 486.400, 111.470], ["M9", 486.400, 105.870], ["M9", 486.400, 100.270], ["M9", 480.800, 111.470], ["M9", 480.800, 105.870], ["M9", 480.800, 100.270], ["M9", 475.200, 111.470], ["M9", 475.200, 105.870], ["M9", 475.200, 100.270], ["M9", 486.400, 161.870], ["M9", 486.400, 156.270], ["M9", 486.400, 150.670], ["M9", 480.800, 161.870], ["M9", 480.800, 156.270], ["M9", 480.800, 150.670], ["M9", 475.200, 161.870], ["M9", 475.200, 156.270], ["M9", 475.200, 150.670], ["M9", 486.400, 212.270], ["M9", 486.400, 206.670], ["M9", 486.400, 201.070], ["M9", 480.800, 212.270], ["M9", 480.800, 206.670], ["M9", 480.800, 201.070], ["M9", 475.200, 212.270], ["M9", 475.200, 206.670], ["M9", 475.200, 201.070], ["M9", 486.400, 262.670], ["M9", 486.400, 257.070], ["M9", 486.400, 251.470], ["M9", 480.800, 262.670], ["M9", 480.800, 257.070], ["M9", 480.800, 251.470], ["M9", 475.200, 262.670], ["M9", 475.200, 257.070], ["M9", 475.200, 251.470]]
sources.VSS = [["M9", 13.200, 35.870], ["M9", 13.200, 30.270], ["M9", 7.600, 35.870], ["M9", 7.600, 30.270], ["M9", 2.000, 35.870], ["M9", 2.000, 30.270], ["M9", 13.200, 86.270], ["M9", 13.200, 80.670], ["M9", 7.600, 86.270], ["M9", 7.600, 80.670], ["M9", 2.000, 86.270], ["M9", 2.000, 80.670], ["M9", 13.200, 136.670], ["M9", 13.200, 131.070], ["M9", 13.200, 125.470], ["M9", 7.600, 136.670], ["M9", 7.600, 131.070], ["M9", 7.600, 125.470], ["M9", 2.000, 136.670], ["M9", 2.000, 131.070], ["M9", 2.000, 125.470], ["M9", 13.200, 187.070], ["M9", 13.200, 181.470], ["M9", 13.200, 175.870], ["M9", 7.600, 187.070], ["M9", 7.600, 181.470], ["M9", 7.600, 175.870], ["M9", 2.000, 187.070], ["M9", 2.000, 181.470], ["M9", 2.000, 175.870], ["M9", 13.200, 237.470], ["M9", 13.200, 231.870], ["M9", 13.200, 226.270], ["M9", 7.600, 237.470], ["M9", 7.600, 231.870], ["M9", 7.600, 226.270], ["M9", 2.000, 237.470], ["M9", 2.000, 231.870], ["M9", 2.000, 226.270], ["M9", 63.600, 35.870], ["M9", 63.600, 30.270], ["M9", 58.000, 35.870], ["M9", 58.000, 30.270], ["M9", 52.400, 35.870], ["M9", 52.400, 30.270], ["M9", 63.600, 86.270], ["M9", 63.600, 80.670], ["M9", 58.000, 86.270], ["M9", 58.000, 80.670], ["M9", 52.400, 86.270], ["M9", 52.400, 80.670], ["M9", 63.600, 136.670], ["M9", 63.600, 131.070], ["M9", 63.600, 125.470], ["M9", 58.000, 136.670], ["M9", 58.000, 131.070], ["M9", 58.000, 125.470], ["M9", 52.400, 136.670], ["M9", 52.400, 131.070], ["M9", 52.400, 125.470], ["M9", 63.600, 187.070], ["M9", 63.600, 181.470], ["M9", 63.600, 175.870], ["M9", 58.000, 187.070], ["M9", 58.000, 181.470], ["M9", 58.000, 175.870], ["M9", 52.400, 187.070], ["M9", 52.400, 181.470], ["M9", 52.400, 175.870], ["M9", 63.600, 237.470], ["M9", 63.600, 231.870], ["M9", 63.600, 226.270], ["M9", 58.000, 237.470], ["M9", 58.000, 231.870], ["M9", 58.000, 226.270], ["M9", 52.400, 237.470], ["M9", 52.400, 231.870], ["M9", 52.400, 226.270], ["M9", 114.000, 35.870], ["M9", 114.000, 30.270], ["M9", 108.400, 35.870], ["M9", 108.400, 30.270], ["M9", 102.800, 35.870], ["M9", 102.800, 30.270], ["M9", 114.000, 86.270], ["M9", 114.000, 80.670], ["M9", 108.400, 86.270], ["M9", 108.400, 80.670], ["M9", 102.800, 86.270], ["M9", 102.800, 80.670], ["M9", 114.000, 136.670], ["M9", 114.000, 131.070], ["M9", 114.000, 125.470], ["M9", 108.400, 136.670], ["M9", 108.400, 131.070], ["M9", 108.400, 125.470], ["M9", 102.800, 136.670], ["M9", 102.800, 131.070], ["M9", 102.800, 125.470], ["M9", 114.000, 187.070], ["M9", 114.000, 181.470], ["M9", 114.000, 175.870], ["M9", 108.400, 187.070], ["M9", 108.400, 181.470], ["M9", 108.400, 175.870], ["M9", 102.800, 187.070], ["M9", 102.800, 181.470], ["M9", 102.800, 175.870], ["M9", 114.000, 237.470], ["M9", 114.000, 231.870], ["M9", 114.000, 226.270], ["M9", 108.400, 237.470], ["M9", 108.400, 231.870], ["M9", 108.400, 226.270], ["M9", 102.800, 237.470], ["M9", 102.800, 231.870], ["M9", 102.800, 226.270], ["M9", 164.400, 35.870], ["M9", 164.400, 30.270], ["M9", 158.800, 35.870], ["M9", 158.800, 30.270], ["M9", 153.200, 35.870], ["M9", 153.200, 30.270], ["M9", 164.400, 86.270], ["M9", 164.400, 80.670], ["M9", 158.800, 86.270], ["M9", 158.800, 80.670], ["M9", 153.200, 86.270], ["M9", 153.200, 80.670], ["M9", 164.400, 136.670], ["M9", 164.400, 131.070], ["M9", 164.400, 125.470], ["M9", 158.800, 136.670], ["M9", 158.800, 131.070], ["M9", 158.800, 125.470], ["M9", 153.200, 136.670], ["M9", 153.200, 131.070], ["M9", 153.200, 125.470], ["M9", 164.400, 187.070], ["M9", 164.400, 181.470], ["M9", 164.400, 175.870], ["M9", 158.800, 187.070], ["M9", 158.800, 181.470], ["M9", 158.800, 175.870], ["M9", 153.200, 187.070], ["M9", 153.200, 181.470], ["M9", 153.200, 175.870], ["M9", 164.400, 237.470], ["M9", 164.400, 231.870], ["M9", 164.400, 226.270], ["M9", 158.800, 237.470], ["M9", 158.800, 231.870], ["M9", 158.800, 226.270], ["M9", 153.200, 237.470], ["M9", 153.200, 231.870], ["M9", 153.200, 226.270], ["M9", 214.800, 35.870], ["M9", 214.800, 30.270], ["M9", 209.200, 35.870], ["M9", 209.200, 30.270], ["M9", 203.600, 35.870], ["M9", 203.600, 30.270], ["M9", 214.800, 86.270], ["M9", 214.800, 80.670], ["M9", 209.200, 86.270], ["M9", 209.200, 80.670], ["M9", 203.600, 86.270], ["M9", 203.600, 80.670], ["M9", 214.800, 136.670], ["M9", 214.800, 131.070], ["M9", 214.800, 125.470], ["M9", 209.200, 136.670], ["M9", 209.200, 131.070], ["M9", 209.200, 125.470], ["M9", 203.600, 136.670], ["M9", 203.600, 131.070], ["M9", 203.600, 125.470], ["M9", 214.800, 187.070], ["M9", 214.800, 181.470], ["M9", 214.800, 175.870], ["M9", 209.200, 187.070], ["M9", 209.200, 181.470], ["M9", 209.200, 175.870], ["M9", 203.600, 187.070], ["M9", 203.600, 181.470], ["M9", 203.600, 175.870], ["M9", 214.800, 237.470], ["M9", 214.800, 231.870], ["M9", 214.800, 226.270], ["M9", 209.200, 237.470], ["M9", 209.200, 231.870], ["M9", 209.200, 226.270], ["M9", 203.600, 237.470], ["M9", 203.600, 231.870], ["M9", 203.600, 226.270], ["M9", 265.200, 35.870], ["M9", 265.200, 30.270], ["M9", 259.600, 35.870], ["M9", 259.600, 30.270], ["M9", 254.000, 35.870], ["M9", 254.000, 30.270], ["M9", 265.200, 86.270], ["M9", 265.200, 80.670], ["M9", 259.600, 86.270], ["M9", 259.600, 80.670], ["M9", 254.000, 86.270], ["M9", 254.000, 80.670], ["M9", 265.200, 136.670], ["M9", 265.200, 131.070], ["M9", 265.200, 125.470], ["M9", 259.600, 136.670], ["M9", 259.600, 131.070], ["M9", 259.600, 125.470], ["M9", 254.000, 136.670], ["M9", 254.000, 131.070], ["M9", 254.000, 125.470], ["M9", 265.200, 187.070], ["M9", 265.200, 181.470], ["M9", 265.200, 175.870], ["M9", 259.600, 187.070], ["M9", 259.600, 181.470], ["M9", 259.600, 175.870], ["M9", 254.000, 187.070], ["M9", 254.000, 181.470], ["M9", 254.000, 175.870], ["M9", 265.200, 237.470], ["M9", 265.200, 231.870], ["M9", 265.200, 226.270], ["M9", 259.600, 237.470], ["M9", 259.600, 231.870], ["M9", 259.600, 226.270], ["M9", 254.000, 237.470], ["M9", 254.000, 231.870], ["M9", 254.000, 226.270], ["M9", 315.600, 35.870], ["M9", 315.600, 30.270], ["M9", 310.000, 35.870], ["M9", 310.000, 30.270], ["M9", 304.400, 35.870], ["M9", 304.400, 30.270], ["M9", 315.600, 86.270], ["M9", 315.600, 80.670], ["M9", 310.000, 86.270], ["M9", 310.000, 80.670], ["M9", 304.400, 86.270], ["M9", 304.400, 80.670], ["M9", 315.600, 136.670], ["M9", 315.600, 131.070], ["M9", 315.600, 125.470], ["M9", 310.000, 136.670], ["M9", 310.000, 131.070], ["M9", 310.000, 125.470], ["M9", 304.400, 136.670], ["M9", 304.400, 131.070], ["M9", 304.400, 125.470], ["M9", 315.600, 187.070], ["M9", 315.600, 181.470], ["M9", 315.600, 175.870], ["M9", 310.000, 187.070], ["M9", 310.000, 181.470], ["M9", 310.000, 175.870], ["M9", 304.400, 187.070], ["M9", 304.400, 181.470], ["M9", 304.400, 175.870], ["M9", 315.600, 237.470], ["M9", 315.600, 231.870], ["M9", 315.600, 226.270], ["M9", 310.000, 237.470], ["M9", 310.000, 231.870], ["M9", 310.000, 226.270], ["M9", 304.400, 237.470], ["M9", 304.400, 231.870], ["M9", 304.400, 226.270], ["M9", 366.000, 35.870], ["M9", 366.000, 30.270], ["M9", 360.400, 35.870], ["M9", 360.400, 30.270], ["M9", 354.800, 35.870], ["M9", 354.800, 30.270], ["M9", 366.000, 86.270], ["M9", 366.000, 80.670], ["M9", 360.400, 86.270], ["M9", 360.400, 80.670], ["M9", 354.800, 86.270], ["M9", 354.800, 80.670], ["M9", 366.000, 136.670], ["M9", 366.000, 131.070], ["M9", 366.000, 125.470], ["M9", 360.400, 136.670], ["M9", 360.400, 131.070], ["M9", 360.400, 125.470], ["M9", 354.800, 136.670], ["M9", 354.800, 131.070], ["M9", 354.800, 125.470], ["M9", 366.000, 187.070], ["M9", 366.000, 181.470], ["M9", 366.000, 175.870], ["M9", 360.400, 187.070], ["M9", 360.400, 181.470], ["M9", 360.400, 175.870], ["M9", 354.800, 187.070], ["M9", 354.800, 181.470], ["M9", 354.800, 175.870], ["M9", 366.000, 237.470], ["M9", 366.000, 231.870], ["M9", 366.000, 226.270], ["M9", 360.400, 237.470], ["M9", 360.400, 231.870], ["M9", 360.400, 226.270], ["M9", 354.800, 237.470], ["M9", 354.800, 231.870], ["M9", 354.800, 226.270], ["M9", 410.800, 35.870], ["M9", 410.800, 30.270], ["M9", 405.200, 35.870], ["M9", 405.200, 30.270], ["M9", 410.800, 86.270], ["M9", 410.800, 80.670], ["M9", 405.200, 86.270], ["M9", 405.200, 80.670], ["M9", 410.800, 136.670], ["M9", 410.800, 131.070], ["M9", 410.800, 125.470], ["M9", 405.200, 136.670], ["M9", 405.200, 131.070], ["M9", 405.200, 125.470], ["M9", 410.800, 187.070], ["M9", 410.800, 181.470], ["M9", 410.800, 175.870], ["M9", 405.200, 187.070], ["M9", 405.200, 181.470], ["M9", 405.200, 175.870], ["M9", 410.800, 237.470], ["M9", 410.800, 231.870], ["M9", 410.800, 226.270], ["M9", 405.200, 237.470], ["M9", 405.200, 231.870], ["M9", 405.200, 226.270], ["M9", 461.200, 35.870], ["M9", 461.200, 30.270], ["M9", 455.600, 35.870], ["M9", 455.600, 30.270], ["M9", 461.200, 86.270], ["M9", 461.200, 80.670], ["M9", 455.600, 86.270], ["M9", 455.600, 80.670], ["M9", 461.200, 136.670], ["M9", 461.200, 131.070], ["M9", 461.200, 125.470], ["M9", 455.600, 136.670], ["M9", 455.600, 131.070], ["M9", 455.600, 125.470], ["M9", 461.200, 187.070], ["M9", 461.200, 181.470], ["M9", 461.200, 175.870], ["M9", 455.600, 187.070], ["M9", 455.600, 181.470], ["M9", 455.600, 175.870], ["M9", 461.200, 237.470], ["M9", 461.200, 231.870], ["M9", 461.200, 226.270], ["M9", 455.600, 237.470], ["M9", 455.600, 231.870], ["M9", 455.600, 226.270]]
