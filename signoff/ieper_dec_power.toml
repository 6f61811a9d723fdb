# Written by flow/scripts/pdn_ieper_dec.tcl: bumps at 50.0 um per rail, 16.0 um pads

[power]
sources.VDD = [["M9", 62.000, 46.270], ["M9", 62.000, 38.270], ["M9", 54.000, 46.270], ["M9", 54.000, 38.270], ["M9", 62.000, 94.270], ["M9", 62.000, 86.270], ["M9", 54.000, 94.270], ["M9", 54.000, 86.270], ["M9", 62.000, 142.270], ["M9", 62.000, 134.270], ["M9", 54.000, 142.270], ["M9", 54.000, 134.270], ["M9", 62.000, 198.270], ["M9", 62.000, 190.270], ["M9", 54.000, 198.270], ["M9", 54.000, 190.270], ["M9", 62.000, 246.270], ["M9", 62.000, 238.270], ["M9", 54.000, 246.270], ["M9", 54.000, 238.270], ["M9", 110.000, 46.270], ["M9", 110.000, 38.270], ["M9", 102.000, 46.270], ["M9", 102.000, 38.270], ["M9", 110.000, 94.270], ["M9", 110.000, 86.270], ["M9", 102.000, 94.270], ["M9", 102.000, 86.270], ["M9", 110.000, 142.270], ["M9", 110.000, 134.270], ["M9", 102.000, 142.270], ["M9", 102.000, 134.270], ["M9", 110.000, 198.270], ["M9", 110.000, 190.270], ["M9", 102.000, 198.270], ["M9", 102.000, 190.270], ["M9", 110.000, 246.270], ["M9", 110.000, 238.270], ["M9", 102.000, 246.270], ["M9", 102.000, 238.270], ["M9", 158.000, 46.270], ["M9", 158.000, 38.270], ["M9", 150.000, 46.270], ["M9", 150.000, 38.270], ["M9", 158.000, 94.270], ["M9", 158.000, 86.270], ["M9", 150.000, 94.270], ["M9", 150.000, 86.270], ["M9", 158.000, 142.270], ["M9", 158.000, 134.270], ["M9", 150.000, 142.270], ["M9", 150.000, 134.270], ["M9", 158.000, 198.270], ["M9", 158.000, 190.270], ["M9", 150.000, 198.270], ["M9", 150.000, 190.270], ["M9", 158.000, 246.270], ["M9", 158.000, 238.270], ["M9", 150.000, 246.270], ["M9", 150.000, 238.270], ["M9", 214.000, 46.270], ["M9", 214.000, 38.270], ["M9", 206.000, 46.270], ["M9", 206.000, 38.270], ["M9", 214.000, 94.270], ["M9", 214.000, 86.270], ["M9", 206.000, 94.270], ["M9", 206.000, 86.270], ["M9", 214.000, 142.270], ["M9", 214.000, 134.270], ["M9", 206.000, 142.270], ["M9", 206.000, 134.270], ["M9", 214.000, 198.270], ["M9", 214.000, 190.270], ["M9", 206.000, 198.270], ["M9", 206.000, 190.270], ["M9", 214.000, 246.270], ["M9", 214.000, 238.270], ["M9", 206.000, 246.270], ["M9", 206.000, 238.270], ["M9", 262.000, 46.270], ["M9", 262.000, 38.270], ["M9", 254.000, 46.270], ["M9", 254.000, 38.270], ["M9", 262.000, 94.270], ["M9", 262.000, 86.270], ["M9", 254.000, 94.270], ["M9", 254.000, 86.270], ["M9", 262.000, 142.270], ["M9", 262.000, 134.270], ["M9", 254.000, 142.270], ["M9", 254.000, 134.270], ["M9", 262.000, 198.270], ["M9", 262.000, 190.270], ["M9", 254.000, 198.270], ["M9", 254.000, 190.270], ["M9", 262.000, 246.270], ["M9", 262.000, 238.270], ["M9", 254.000, 246.270], ["M9", 254.000, 238.270], ["M9", 310.000, 46.270], ["M9", 310.000, 38.270], ["M9", 302.000, 46.270], ["M9", 302.000, 38.270], ["M9", 310.000, 94.270], ["M9", 310.000, 86.270], ["M9", 302.000, 94.270], ["M9", 302.000, 86.270], ["M9", 310.000, 142.270], ["M9", 310.000, 134.270], ["M9", 302.000, 142.270], ["M9", 302.000, 134.270], ["M9", 310.000, 198.270], ["M9", 310.000, 190.270], ["M9", 302.000, 198.270], ["M9", 302.000, 190.270], ["M9", 310.000, 246.270], ["M9", 310.000, 238.270], ["M9", 302.000, 246.270], ["M9", 302.000, 238.270], ["M9", 358.000, 46.270], ["M9", 358.000, 38.270], ["M9", 350.000, 46.270], ["M9", 350.000, 38.270], ["M9", 358.000, 94.270], ["M9", 358.000, 86.270], ["M9", 350.000, 94.270], ["M9", 350.000, 86.270], ["M9", 358.000, 142.270], ["M9", 358.000, 134.270], ["M9", 350.000, 142.270], ["M9", 350.000, 134.270], ["M9", 358.000, 198.270], ["M9", 358.000, 190.270], ["M9", 350.000, 198.270], ["M9", 350.000, 190.270], ["M9", 358.000, 246.270], ["M9", 358.000, 238.270], ["M9", 350.000, 246.270], ["M9", 350.000, 238.270], ["M9", 414.000, 46.270], ["M9", 414.000, 38.270], ["M9", 406.000, 46.270], ["M9", 406.000, 38.270], ["M9", 414.000, 94.270], ["M9", 414.000, 86.270], ["M9", 406.000, 94.270], ["M9", 406.000, 86.270], ["M9", 414.000, 142.270], ["M9", 414.000, 134.270], ["M9", 406.000, 142.270], ["M9", 406.000, 134.270], ["M9", 414.000, 198.270], ["M9", 414.000, 190.270], ["M9", 406.000, 198.270], ["M9", 406.000, 190.270], ["M9", 414.000, 246.270], ["M9", 414.000, 238.270], ["M9", 406.000, 246.270], ["M9", 406.000, 238.270], ["M9", 462.000, 46.270], ["M9", 462.000, 38.270], ["M9", 454.000, 46.270], ["M9", 454.000, 38.270], ["M9", 462.000, 94.270], ["M9", 462.000, 86.270], ["M9", 454.000, 94.270], ["M9", 454.000, 86.270], ["M9", 462.000, 142.270], ["M9", 462.000, 134.270], ["M9", 454.000, 142.270], ["M9", 454.000, 134.270], ["M9", 462.000, 198.270], ["M9", 462.000, 190.270], ["M9", 454.000, 198.270], ["M9", 454.000, 190.270], ["M9", 462.000, 246.270], ["M9", 462.000, 238.270], ["M9", 454.000, 246.270], ["M9", 454.000, 238.270]]
sources.VSS = [["M9", 34.000, 18.270], ["M9", 34.000, 10.270], ["M9", 26.000, 18.270], ["M9", 26.000, 10.270], ["M9", 34.000, 66.270], ["M9", 34.000, 58.270], ["M9", 26.000, 66.270], ["M9", 26.000, 58.270], ["M9", 34.000, 122.270], ["M9", 34.000, 114.270], ["M9", 26.000, 122.270], ["M9", 26.000, 114.270], ["M9", 34.000, 170.270], ["M9", 34.000, 162.270], ["M9", 26.000, 170.270], ["M9", 26.000, 162.270], ["M9", 34.000, 218.270], ["M9", 34.000, 210.270], ["M9", 26.000, 218.270], ["M9", 26.000, 210.270], ["M9", 34.000, 266.270], ["M9", 34.000, 258.270], ["M9", 26.000, 266.270], ["M9", 26.000, 258.270], ["M9", 90.000, 18.270], ["M9", 90.000, 10.270], ["M9", 82.000, 18.270], ["M9", 82.000, 10.270], ["M9", 90.000, 66.270], ["M9", 90.000, 58.270], ["M9", 82.000, 66.270], ["M9", 82.000, 58.270], ["M9", 90.000, 122.270], ["M9", 90.000, 114.270], ["M9", 82.000, 122.270], ["M9", 82.000, 114.270], ["M9", 90.000, 170.270], ["M9", 90.000, 162.270], ["M9", 82.000, 170.270], ["M9", 82.000, 162.270], ["M9", 90.000, 218.270], ["M9", 90.000, 210.270], ["M9", 82.000, 218.270], ["M9", 82.000, 210.270], ["M9", 90.000, 266.270], ["M9", 90.000, 258.270], ["M9", 82.000, 266.270], ["M9", 82.000, 258.270], ["M9", 138.000, 18.270], ["M9", 138.000, 10.270], ["M9", 130.000, 18.270], ["M9", 130.000, 10.270], ["M9", 138.000, 66.270], ["M9", 138.000, 58.270], ["M9", 130.000, 66.270], ["M9", 130.000, 58.270], ["M9", 138.000, 122.270], ["M9", 138.000, 114.270], ["M9", 130.000, 122.270], ["M9", 130.000, 114.270], ["M9", 138.000, 170.270], ["M9", 138.000, 162.270], ["M9", 130.000, 170.270], ["M9", 130.000, 162.270], ["M9", 138.000, 218.270], ["M9", 138.000, 210.270], ["M9", 130.000, 218.270], ["M9", 130.000, 210.270], ["M9", 138.000, 266.270], ["M9", 138.000, 258.270], ["M9", 130.000, 266.270], ["M9", 130.000, 258.270], ["M9", 186.000, 18.270], ["M9", 186.000, 10.270], ["M9", 178.000, 18.270], ["M9", 178.000, 10.270], ["M9", 186.000, 66.270], ["M9", 186.000, 58.270], ["M9", 178.000, 66.270], ["M9", 178.000, 58.270], ["M9", 186.000, 122.270], ["M9", 186.000, 114.270], ["M9", 178.000, 122.270], ["M9", 178.000, 114.270], ["M9", 186.000, 170.270], ["M9", 186.000, 162.270], ["M9", 178.000, 170.270], ["M9", 178.000, 162.270], ["M9", 186.000, 218.270], ["M9", 186.000, 210.270], ["M9", 178.000, 218.270], ["M9", 178.000, 210.270], ["M9", 186.000, 266.270], ["M9", 186.000, 258.270], ["M9", 178.000, 266.270], ["M9", 178.000, 258.270], ["M9", 234.000, 18.270], ["M9", 234.000, 10.270], ["M9", 226.000, 18.270], ["M9", 226.000, 10.270], ["M9", 234.000, 66.270], ["M9", 234.000, 58.270], ["M9", 226.000, 66.270], ["M9", 226.000, 58.270], ["M9", 234.000, 122.270], ["M9", 234.000, 114.270], ["M9", 226.000, 122.270], ["M9", 226.000, 114.270], ["M9", 234.000, 170.270], ["M9", 234.000, 162.270], ["M9", 226.000, 170.270], ["M9", 226.000, 162.270], ["M9", 234.000, 218.270], ["M9", 234.000, 210.270], ["M9", 226.000, 218.270], ["M9", 226.000, 210.270], ["M9", 234.000, 266.270], ["M9", 234.000, 258.270], ["M9", 226.000, 266.270], ["M9", 226.000, 258.270], ["M9", 290.000, 18.270], ["M9", 290.000, 10.270], ["M9", 282.000, 18.270], ["M9", 282.000, 10.270], ["M9", 290.000, 66.270], ["M9", 290.000, 58.270], ["M9", 282.000, 66.270], ["M9", 282.000, 58.270], ["M9", 290.000, 122.270], ["M9", 290.000, 114.270], ["M9", 282.000, 122.270], ["M9", 282.000, 114.270], ["M9", 290.000, 170.270], ["M9", 290.000, 162.270], ["M9", 282.000, 170.270], ["M9", 282.000, 162.270], ["M9", 290.000, 218.270], ["M9", 290.000, 210.270], ["M9", 282.000, 218.270], ["M9", 282.000, 210.270], ["M9", 290.000, 266.270], ["M9", 290.000, 258.270], ["M9", 282.000, 266.270], ["M9", 282.000, 258.270], ["M9", 338.000, 18.270], ["M9", 338.000, 10.270], ["M9", 330.000, 18.270], ["M9", 330.000, 10.270], ["M9", 338.000, 66.270], ["M9", 338.000, 58.270], ["M9", 330.000, 66.270], ["M9", 330.000, 58.270], ["M9", 338.000, 122.270], ["M9", 338.000, 114.270], ["M9", 330.000, 122.270], ["M9", 330.000, 114.270], ["M9", 338.000, 170.270], ["M9", 338.000, 162.270], ["M9", 330.000, 170.270], ["M9", 330.000, 162.270], ["M9", 338.000, 218.270], ["M9", 338.000, 210.270], ["M9", 330.000, 218.270], ["M9", 330.000, 210.270], ["M9", 338.000, 266.270], ["M9", 338.000, 258.270], ["M9", 330.000, 266.270], ["M9", 330.000, 258.270], ["M9", 386.000, 18.270], ["M9", 386.000, 10.270], ["M9", 378.000, 18.270], ["M9", 378.000, 10.270], ["M9", 386.000, 66.270], ["M9", 386.000, 58.270], ["M9", 378.000, 66.270], ["M9", 378.000, 58.270], ["M9", 386.000, 122.270], ["M9", 386.000, 114.270], ["M9", 378.000, 122.270], ["M9", 378.000, 114.270], ["M9", 386.000, 170.270], ["M9", 386.000, 162.270], ["M9", 378.000, 170.270], ["M9", 378.000, 162.270], ["M9", 386.000, 218.270], ["M9", 386.000, 210.270], ["M9", 378.000, 218.270], ["M9", 378.000, 210.270], ["M9", 386.000, 266.270], ["M9", 386.000, 258.270], ["M9", 378.000, 266.270], ["M9", 378.000, 258.270], ["M9", 434.000, 18.270], ["M9", 434.000, 10.270], ["M9", 426.000, 18.270], ["M9", 426.000, 10.270], ["M9", 434.000, 66.270], ["M9", 434.000, 58.270], ["M9", 426.000, 66.270], ["M9", 426.000, 58.270], ["M9", 434.000, 122.270], ["M9", 434.000, 114.270], ["M9", 426.000, 122.270], ["M9", 426.000, 114.270], ["M9", 434.000, 170.270], ["M9", 434.000, 162.270], ["M9", 426.000, 170.270], ["M9", 426.000, 162.270], ["M9", 434.000, 218.270], ["M9", 434.000, 210.270], ["M9", 426.000, 218.270], ["M9", 426.000, 210.270], ["M9", 434.000, 266.270], ["M9", 434.000, 258.270], ["M9", 426.000, 266.270], ["M9", 426.000, 258.270], ["M9", 490.000, 18.270], ["M9", 490.000, 10.270], ["M9", 482.000, 18.270], ["M9", 482.000, 10.270], ["M9", 490.000, 66.270], ["M9", 490.000, 58.270], ["M9", 482.000, 66.270], ["M9", 482.000, 58.270], ["M9", 490.000, 122.270], ["M9", 490.000, 114.270], ["M9", 482.000, 122.270], ["M9", 482.000, 114.270], ["M9", 490.000, 170.270], ["M9", 490.000, 162.270], ["M9", 482.000, 170.270], ["M9", 482.000, 162.270], ["M9", 490.000, 218.270], ["M9", 490.000, 210.270], ["M9", 482.000, 218.270], ["M9", 482.000, 210.270], ["M9", 490.000, 266.270], ["M9", 490.000, 258.270], ["M9", 482.000, 266.270], ["M9", 482.000, 258.270]]
