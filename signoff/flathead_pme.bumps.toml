# Top bump model, written by signoff/flathead_pme_bumps.tcl from the final DEF

[power]
sources.VDD = [
  ["M9", 19.78, 18.00], ["M9", 19.78, 25.00], ["M9", 19.78, 32.00],
  ["M9", 32.28, 18.00], ["M9", 32.28, 25.00], ["M9", 32.28, 32.00],
  ["M9", 69.78, 18.00], ["M9", 69.78, 25.00], ["M9", 69.78, 32.00],
  ["M9", 82.28, 18.00], ["M9", 82.28, 25.00], ["M9", 82.28, 32.00],
  ["M9", 119.78, 18.00], ["M9", 119.78, 25.00], ["M9", 119.78, 32.00],
  ["M9", 132.28, 18.00], ["M9", 132.28, 25.00], ["M9", 132.28, 32.00],
  ["M9", 169.78, 18.00], ["M9", 169.78, 25.00], ["M9", 169.78, 32.00],
  ["M9", 182.28, 18.00], ["M9", 182.28, 25.00], ["M9", 182.28, 32.00],
  ["M9", 219.78, 18.00], ["M9", 219.78, 25.00], ["M9", 219.78, 32.00],
  ["M9", 232.28, 18.00], ["M9", 232.28, 25.00], ["M9", 232.28, 32.00],
  ["M9", 269.78, 18.00], ["M9", 269.78, 25.00], ["M9", 269.78, 32.00],
  ["M9", 282.28, 18.00], ["M9", 282.28, 25.00], ["M9", 282.28, 32.00],
  ["M9", 319.78, 18.00], ["M9", 319.78, 25.00], ["M9", 319.78, 32.00],
  ["M9", 332.28, 18.00], ["M9", 332.28, 25.00], ["M9", 332.28, 32.00],
  ["M9", 369.78, 18.00], ["M9", 369.78, 25.00], ["M9", 369.78, 32.00],
  ["M9", 382.28, 18.00], ["M9", 382.28, 25.00], ["M9", 382.28, 32.00],
  ["M9", 419.78, 18.00], ["M9", 419.78, 25.00], ["M9", 419.78, 32.00],
  ["M9", 432.28, 18.00], ["M9", 432.28, 25.00], ["M9", 432.28, 32.00],
  ["M9", 469.78, 18.00], ["M9", 469.78, 25.00], ["M9", 469.78, 32.00],
  ["M9", 482.28, 18.00], ["M9", 482.28, 25.00], ["M9", 482.28, 32.00],
  ["M9", 519.78, 18.00], ["M9", 519.78, 25.00], ["M9", 519.78, 32.00],
  ["M9", 532.28, 18.00], ["M9", 532.28, 25.00], ["M9", 532.28, 32.00],
  ["M9", 569.78, 18.00], ["M9", 569.78, 25.00], ["M9", 569.78, 32.00],
  ["M9", 582.28, 18.00], ["M9", 582.28, 25.00], ["M9", 582.28, 32.00],
  ["M9", 44.78, 68.00], ["M9", 44.78, 75.00], ["M9", 44.78, 82.00],
  ["M9", 57.28, 68.00], ["M9", 57.28, 75.00], ["M9", 57.28, 82.00],
  ["M9", 94.78, 68.00], ["M9", 94.78, 75.00], ["M9", 94.78, 82.00],
  ["M9", 107.28, 68.00], ["M9", 107.28, 75.00], ["M9", 107.28, 82.00],
  ["M9", 144.78, 68.00], ["M9", 144.78, 75.00], ["M9", 144.78, 82.00],
  ["M9", 157.28, 68.00], ["M9", 157.28, 75.00], ["M9", 157.28, 82.00],
  ["M9", 194.78, 68.00], ["M9", 194.78, 75.00], ["M9", 194.78, 82.00],
  ["M9", 207.28, 68.00], ["M9", 207.28, 75.00], ["M9", 207.28, 82.00],
  ["M9", 244.78, 68.00], ["M9", 244.78, 75.00], ["M9", 244.78, 82.00],
  ["M9", 257.28, 68.00], ["M9", 257.28, 75.00], ["M9", 257.28, 82.00],
  ["M9", 294.78, 68.00], ["M9", 294.78, 75.00], ["M9", 294.78, 82.00],
  ["M9", 307.28, 68.00], ["M9", 307.28, 75.00], ["M9", 307.28, 82.00],
  ["M9", 344.78, 68.00], ["M9", 344.78, 75.00], ["M9", 344.78, 82.00],
  ["M9", 357.28, 68.00], ["M9", 357.28, 75.00], ["M9", 357.28, 82.00],
  ["M9", 394.78, 68.00], ["M9", 394.78, 75.00], ["M9", 394.78, 82.00],
  ["M9", 407.28, 68.00], ["M9", 407.28, 75.00], ["M9", 407.28, 82.00],
  ["M9", 444.78, 68.00], ["M9", 444.78, 75.00], ["M9", 444.78, 82.00],
  ["M9", 457.28, 68.00], ["M9", 457.28, 75.00], ["M9", 457.28, 82.00],
  ["M9", 494.78, 68.00], ["M9", 494.78, 75.00], ["M9", 494.78, 82.00],
  ["M9", 507.28, 68.00], ["M9", 507.28, 75.00], ["M9", 507.28, 82.00],
  ["M9", 544.78, 68.00], ["M9", 544.78, 75.00], ["M9", 544.78, 82.00],
  ["M9", 557.28, 68.00], ["M9", 557.28, 75.00], ["M9", 557.28, 82.00],
  ["M9", 594.78, 68.00], ["M9", 594.78, 75.00], ["M9", 594.78, 82.00],
  ["M9", 607.28, 68.00], ["M9", 607.28, 75.00], ["M9", 607.28, 82.00],
  ["M9", 19.78, 118.00], ["M9", 19.78, 125.00], ["M9", 19.78, 132.00],
  ["M9", 32.28, 118.00], ["M9", 32.28, 125.00], ["M9", 32.28, 132.00],
  ["M9", 69.78, 118.00], ["M9", 69.78, 125.00], ["M9", 69.78, 132.00],
  ["M9", 82.28, 118.00], ["M9", 82.28, 125.00], ["M9", 82.28, 132.00],
  ["M9", 119.78, 118.00], ["M9", 119.78, 125.00], ["M9", 119.78, 132.00],
  ["M9", 132.28, 118.00], ["M9", 132.28, 125.00], ["M9", 132.28, 132.00],
  ["M9", 169.78, 118.00], ["M9", 169.78, 125.00], ["M9", 169.78, 132.00],
  ["M9", 182.28, 118.00], ["M9", 182.28, 125.00], ["M9", 182.28, 132.00],
  ["M9", 219.78, 118.00], ["M9", 219.78, 125.00], ["M9", 219.78, 132.00],
  ["M9", 232.28, 118.00], ["M9", 232.28, 125.00], ["M9", 232.28, 132.00],
  ["M9", 269.78, 118.00], ["M9", 269.78, 125.00], ["M9", 269.78, 132.00],
  ["M9", 282.28, 118.00], ["M9", 282.28, 125.00], ["M9", 282.28, 132.00],
  ["M9", 319.78, 118.00], ["M9", 319.78, 125.00], ["M9", 319.78, 132.00],
  ["M9", 332.28, 118.00], ["M9", 332.28, 125.00], ["M9", 332.28, 132.00],
  ["M9", 369.78, 118.00], ["M9", 369.78, 125.00], ["M9", 369.78, 132.00],
  ["M9", 382.28, 118.00], ["M9", 382.28, 125.00], ["M9", 382.28, 132.00],
  ["M9", 419.78, 118.00], ["M9", 419.78, 125.00], ["M9", 419.78, 132.00],
  ["M9", 432.28, 118.00], ["M9", 432.28, 125.00], ["M9", 432.28, 132.00],
  ["M9", 469.78, 118.00], ["M9", 469.78, 125.00], ["M9", 469.78, 132.00],
  ["M9", 482.28, 118.00], ["M9", 482.28, 125.00], ["M9", 482.28, 132.00],
  ["M9", 519.78, 118.00], ["M9", 519.78, 125.00], ["M9", 519.78, 132.00],
  ["M9", 532.28, 118.00], ["M9", 532.28, 125.00], ["M9", 532.28, 132.00],
  ["M9", 569.78, 118.00], ["M9", 569.78, 125.00], ["M9", 569.78, 132.00],
  ["M9", 582.28, 118.00], ["M9", 582.28, 125.00], ["M9", 582.28, 132.00],
  ["M9", 44.78, 168.00], ["M9", 44.78, 175.00], ["M9", 44.78, 182.00],
  ["M9", 57.28, 168.00], ["M9", 57.28, 175.00], ["M9", 57.28, 182.00],
  ["M9", 94.78, 168.00], ["M9", 94.78, 175.00], ["M9", 94.78, 182.00],
  ["M9", 107.28, 168.00], ["M9", 107.28, 175.00], ["M9", 107.28, 182.00],
  ["M9", 144.78, 168.00], ["M9", 144.78, 175.00], ["M9", 144.78, 182.00],
  ["M9", 157.28, 168.00], ["M9", 157.28, 175.00], ["M9", 157.28, 182.00],
  ["M9", 194.78, 168.00], ["M9", 194.78, 175.00], ["M9", 194.78, 182.00],
  ["M9", 207.28, 168.00], ["M9", 207.28, 175.00], ["M9", 207.28, 182.00],
  ["M9", 244.78, 168.00], ["M9", 244.78, 175.00], ["M9", 244.78, 182.00],
  ["M9", 257.28, 168.00], ["M9", 257.28, 175.00], ["M9", 257.28, 182.00],
  ["M9", 294.78, 168.00], ["M9", 294.78, 175.00], ["M9", 294.78, 182.00],
  ["M9", 307.28, 168.00], ["M9", 307.28, 175.00], ["M9", 307.28, 182.00],
  ["M9", 344.78, 168.00], ["M9", 344.78, 175.00], ["M9", 344.78, 182.00],
  ["M9", 357.28, 168.00], ["M9", 357.28, 175.00], ["M9", 357.28, 182.00],
  ["M9", 394.78, 168.00], ["M9", 394.78, 175.00], ["M9", 394.78, 182.00],
  ["M9", 407.28, 168.00], ["M9", 407.28, 175.00], ["M9", 407.28, 182.00],
  ["M9", 444.78, 168.00], ["M9", 444.78, 175.00], ["M9", 444.78, 182.00],
  ["M9", 457.28, 168.00], ["M9", 457.28, 175.00], ["M9", 457.28, 182.00],
  ["M9", 494.78, 168.00], ["M9", 494.78, 175.00], ["M9", 494.78, 182.00],
  ["M9", 507.28, 168.00], ["M9", 507.28, 175.00], ["M9", 507.28, 182.00],
  ["M9", 544.78, 168.00], ["M9", 544.78, 175.00], ["M9", 544.78, 182.00],
  ["M9", 557.28, 168.00], ["M9", 557.28, 175.00], ["M9", 557.28, 182.00],
  ["M9", 594.78, 168.00], ["M9", 594.78, 175.00], ["M9", 594.78, 182.00],
  ["M9", 607.28, 168.00], ["M9", 607.28, 175.00], ["M9", 607.28, 182.00]
]
sources.VSS = [
  ["M9", 41.58, 18.00], ["M9", 41.58, 25.00], ["M9", 41.58, 32.00],
  ["M9", 54.08, 18.00], ["M9", 54.08, 25.00], ["M9", 54.08, 32.00],
  ["M9", 91.58, 18.00], ["M9", 91.58, 25.00], ["M9", 91.58, 32.00],
  ["M9", 104.08, 18.00], ["M9", 104.08, 25.00], ["M9", 104.08, 32.00],
  ["M9", 141.58, 18.00], ["M9", 141.58, 25.00], ["M9", 141.58, 32.00],
  ["M9", 154.08, 18.00], ["M9", 154.08, 25.00], ["M9", 154.08, 32.00],
  ["M9", 191.58, 18.00], ["M9", 191.58, 25.00], ["M9", 191.58, 32.00],
  ["M9", 204.08, 18.00], ["M9", 204.08, 25.00], ["M9", 204.08, 32.00],
  ["M9", 241.58, 18.00], ["M9", 241.58, 25.00], ["M9", 241.58, 32.00],
  ["M9", 254.08, 18.00], ["M9", 254.08, 25.00], ["M9", 254.08, 32.00],
  ["M9", 291.58, 18.00], ["M9", 291.58, 25.00], ["M9", 291.58, 32.00],
  ["M9", 304.08, 18.00], ["M9", 304.08, 25.00], ["M9", 304.08, 32.00],
  ["M9", 341.58, 18.00], ["M9", 341.58, 25.00], ["M9", 341.58, 32.00],
  ["M9", 354.08, 18.00], ["M9", 354.08, 25.00], ["M9", 354.08, 32.00],
  ["M9", 391.58, 18.00], ["M9", 391.58, 25.00], ["M9", 391.58, 32.00],
  ["M9", 404.08, 18.00], ["M9", 404.08, 25.00], ["M9", 404.08, 32.00],
  ["M9", 441.58, 18.00], ["M9", 441.58, 25.00], ["M9", 441.58, 32.00],
  ["M9", 454.08, 18.00], ["M9", 454.08, 25.00], ["M9", 454.08, 32.00],
  ["M9", 491.58, 18.00], ["M9", 491.58, 25.00], ["M9", 491.58, 32.00],
  ["M9", 504.08, 18.00], ["M9", 504.08, 25.00], ["M9", 504.08, 32.00],
  ["M9", 541.58, 18.00], ["M9", 541.58, 25.00], ["M9", 541.58, 32.00],
  ["M9", 554.08, 18.00], ["M9", 554.08, 25.00], ["M9", 554.08, 32.00],
  ["M9", 591.58, 18.00], ["M9", 591.58, 25.00], ["M9", 591.58, 32.00],
  ["M9", 604.08, 18.00], ["M9", 604.08, 25.00], ["M9", 604.08, 32.00],
  ["M9", 16.58, 68.00], ["M9", 16.58, 75.00], ["M9", 16.58, 82.00],
  ["M9", 29.08, 68.00], ["M9", 29.08, 75.00], ["M9", 29.08, 82.00],
  ["M9", 66.58, 68.00], ["M9", 66.58, 75.00], ["M9", 66.58, 82.00],
  ["M9", 79.08, 68.00], ["M9", 79.08, 75.00], ["M9", 79.08, 82.00],
  ["M9", 116.58, 68.00], ["M9", 116.58, 75.00], ["M9", 116.58, 82.00],
  ["M9", 129.08, 68.00], ["M9", 129.08, 75.00], ["M9", 129.08, 82.00],
  ["M9", 166.58, 68.00], ["M9", 166.58, 75.00], ["M9", 166.58, 82.00],
  ["M9", 179.08, 68.00], ["M9", 179.08, 75.00], ["M9", 179.08, 82.00],
  ["M9", 216.58, 68.00], ["M9", 216.58, 75.00], ["M9", 216.58, 82.00],
  ["M9", 229.08, 68.00], ["M9", 229.08, 75.00], ["M9", 229.08, 82.00],
  ["M9", 266.58, 68.00], ["M9", 266.58, 75.00], ["M9", 266.58, 82.00],
  ["M9", 279.08, 68.00], ["M9", 279.08, 75.00], ["M9", 279.08, 82.00],
  ["M9", 316.58, 68.00], ["M9", 316.58, 75.00], ["M9", 316.58, 82.00],
  ["M9", 329.08, 68.00], ["M9", 329.08, 75.00], ["M9", 329.08, 82.00],
  ["M9", 366.58, 68.00], ["M9", 366.58, 75.00], ["M9", 366.58, 82.00],
  ["M9", 379.08, 68.00], ["M9", 379.08, 75.00], ["M9", 379.08, 82.00],
  ["M9", 416.58, 68.00], ["M9", 416.58, 75.00], ["M9", 416.58, 82.00],
  ["M9", 429.08, 68.00], ["M9", 429.08, 75.00], ["M9", 429.08, 82.00],
  ["M9", 466.58, 68.00], ["M9", 466.58, 75.00], ["M9", 466.58, 82.00],
  ["M9", 479.08, 68.00], ["M9", 479.08, 75.00], ["M9", 479.08, 82.00],
  ["M9", 516.58, 68.00], ["M9", 516.58, 75.00], ["M9", 516.58, 82.00],
  ["M9", 529.08, 68.00], ["M9", 529.08, 75.00], ["M9", 529.08, 82.00],
  ["M9", 566.58, 68.00], ["M9", 566.58, 75.00], ["M9", 566.58, 82.00],
  ["M9", 579.08, 68.00], ["M9", 579.08, 75.00], ["M9", 579.08, 82.00],
  ["M9", 41.58, 118.00], ["M9", 41.58, 125.00], ["M9", 41.58, 132.00],
  ["M9", 54.08, 118.00], ["M9", 54.08, 125.00], ["M9", 54.08, 132.00],
  ["M9", 91.58, 118.00], ["M9", 91.58, 125.00], ["M9", 91.58, 132.00],
  ["M9", 104.08, 118.00], ["M9", 104.08, 125.00], ["M9", 104.08, 132.00],
  ["M9", 141.58, 118.00], ["M9", 141.58, 125.00], ["M9", 141.58, 132.00],
  ["M9", 154.08, 118.00], ["M9", 154.08, 125.00], ["M9", 154.08, 132.00],
  ["M9", 191.58, 118.00], ["M9", 191.58, 125.00], ["M9", 191.58, 132.00],
  ["M9", 204.08, 118.00], ["M9", 204.08, 125.00], ["M9", 204.08, 132.00],
  ["M9", 241.58, 118.00], ["M9", 241.58, 125.00], ["M9", 241.58, 132.00],
  ["M9", 254.08, 118.00], ["M9", 254.08, 125.00], ["M9", 254.08, 132.00],
  ["M9", 291.58, 118.00], ["M9", 291.58, 125.00], ["M9", 291.58, 132.00],
  ["M9", 304.08, 118.00], ["M9", 304.08, 125.00], ["M9", 304.08, 132.00],
  ["M9", 341.58, 118.00], ["M9", 341.58, 125.00], ["M9", 341.58, 132.00],
  ["M9", 354.08, 118.00], ["M9", 354.08, 125.00], ["M9", 354.08, 132.00],
  ["M9", 391.58, 118.00], ["M9", 391.58, 125.00], ["M9", 391.58, 132.00],
  ["M9", 404.08, 118.00], ["M9", 404.08, 125.00], ["M9", 404.08, 132.00],
  ["M9", 441.58, 118.00], ["M9", 441.58, 125.00], ["M9", 441.58, 132.00],
  ["M9", 454.08, 118.00], ["M9", 454.08, 125.00], ["M9", 454.08, 132.00],
  ["M9", 491.58, 118.00], ["M9", 491.58, 125.00], ["M9", 491.58, 132.00],
  ["M9", 504.08, 118.00], ["M9", 504.08, 125.00], ["M9", 504.08, 132.00],
  ["M9", 541.58, 118.00], ["M9", 541.58, 125.00], ["M9", 541.58, 132.00],
  ["M9", 554.08, 118.00], ["M9", 554.08, 125.00], ["M9", 554.08, 132.00],
  ["M9", 591.58, 118.00], ["M9", 591.58, 125.00], ["M9", 591.58, 132.00],
  ["M9", 604.08, 118.00], ["M9", 604.08, 125.00], ["M9", 604.08, 132.00],
  ["M9", 16.58, 168.00], ["M9", 16.58, 175.00], ["M9", 16.58, 182.00],
  ["M9", 29.08, 168.00], ["M9", 29.08, 175.00], ["M9", 29.08, 182.00],
  ["M9", 66.58, 168.00], ["M9", 66.58, 175.00], ["M9", 66.58, 182.00],
  ["M9", 79.08, 168.00], ["M9", 79.08, 175.00], ["M9", 79.08, 182.00],
  ["M9", 116.58, 168.00], ["M9", 116.58, 175.00], ["M9", 116.58, 182.00],
  ["M9", 129.08, 168.00], ["M9", 129.08, 175.00], ["M9", 129.08, 182.00],
  ["M9", 166.58, 168.00], ["M9", 166.58, 175.00], ["M9", 166.58, 182.00],
  ["M9", 179.08, 168.00], ["M9", 179.08, 175.00], ["M9", 179.08, 182.00],
  ["M9", 216.58, 168.00], ["M9", 216.58, 175.00], ["M9", 216.58, 182.00],
  ["M9", 229.08, 168.00], ["M9", 229.08, 175.00], ["M9", 229.08, 182.00],
  ["M9", 266.58, 168.00], ["M9", 266.58, 175.00], ["M9", 266.58, 182.00],
  ["M9", 279.08, 168.00], ["M9", 279.08, 175.00], ["M9", 279.08, 182.00],
  ["M9", 316.58, 168.00], ["M9", 316.58, 175.00], ["M9", 316.58, 182.00],
  ["M9", 329.08, 168.00], ["M9", 329.08, 175.00], ["M9", 329.08, 182.00],
  ["M9", 366.58, 168.00], ["M9", 366.58, 175.00], ["M9", 366.58, 182.00],
  ["M9", 379.08, 168.00], ["M9", 379.08, 175.00], ["M9", 379.08, 182.00],
  ["M9", 416.58, 168.00], ["M9", 416.58, 175.00], ["M9", 416.58, 182.00],
  ["M9", 429.08, 168.00], ["M9", 429.08, 175.00], ["M9", 429.08, 182.00],
  ["M9", 466.58, 168.00], ["M9", 466.58, 175.00], ["M9", 466.58, 182.00],
  ["M9", 479.08, 168.00], ["M9", 479.08, 175.00], ["M9", 479.08, 182.00],
  ["M9", 516.58, 168.00], ["M9", 516.58, 175.00], ["M9", 516.58, 182.00],
  ["M9", 529.08, 168.00], ["M9", 529.08, 175.00], ["M9", 529.08, 182.00],
  ["M9", 566.58, 168.00], ["M9", 566.58, 175.00], ["M9", 566.58, 182.00],
  ["M9", 579.08, 168.00], ["M9", 579.08, 175.00], ["M9", 579.08, 182.00]
]
