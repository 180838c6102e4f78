# Written by scripts/bump_sources.py from the top's power grid (make bumps-top); do not edit
# Bump feed points on a 50 um pitch for each rail, 5 on M9 under each 16 um pad
[power]
sources.VDD = [
    ["M9", 19.580, 17.000],
    ["M9", 19.580, 21.000],
    ["M9", 19.580, 25.000],
    ["M9", 19.580, 29.000],
    ["M9", 19.580, 33.000],
    ["M9", 19.580, 67.000],
    ["M9", 19.580, 71.000],
    ["M9", 19.580, 75.000],
    ["M9", 19.580, 79.000],
    ["M9", 19.580, 83.000],
    ["M9", 19.580, 117.000],
    ["M9", 19.580, 121.000],
    ["M9", 19.580, 125.000],
    ["M9", 19.580, 129.000],
    ["M9", 19.580, 133.000],
    ["M9", 19.580, 167.000],
    ["M9", 19.580, 171.000],
    ["M9", 19.580, 175.000],
    ["M9", 19.580, 179.000],
    ["M9", 19.580, 183.000],
    ["M9", 19.580, 217.000],
    ["M9", 19.580, 221.000],
    ["M9", 19.580, 225.000],
    ["M9", 19.580, 229.000],
    ["M9", 19.580, 233.000],
    ["M9", 19.580, 267.000],
    ["M9", 19.580, 271.000],
    ["M9", 19.580, 275.000],
    ["M9", 19.580, 279.000],
    ["M9", 19.580, 283.000],
    ["M9", 19.580, 317.000],
    ["M9", 19.580, 321.000],
    ["M9", 19.580, 325.000],
    ["M9", 19.580, 329.000],
    ["M9", 19.580, 333.000],
    ["M9", 19.580, 367.000],
    ["M9", 19.580, 371.000],
    ["M9", 19.580, 375.000],
    ["M9", 19.580, 379.000],
    ["M9", 19.580, 383.000],
    ["M9", 19.580, 417.000],
    ["M9", 19.580, 421.000],
    ["M9", 19.580, 425.000],
    ["M9", 19.580, 429.000],
    ["M9", 19.580, 433.000],
    ["M9", 19.580, 467.000],
    ["M9", 19.580, 471.000],
    ["M9", 19.580, 475.000],
    ["M9", 19.580, 479.000],
    ["M9", 19.580, 483.000],
    ["M9", 69.580, 17.000],
    ["M9", 69.580, 21.000],
    ["M9", 69.580, 25.000],
    ["M9", 69.580, 29.000],
    ["M9", 69.580, 33.000],
    ["M9", 69.580, 67.000],
    ["M9", 69.580, 71.000],
    ["M9", 69.580, 75.000],
    ["M9", 69.580, 79.000],
    ["M9", 69.580, 83.000],
    ["M9", 69.580, 117.000],
    ["M9", 69.580, 121.000],
    ["M9", 69.580, 125.000],
    ["M9", 69.580, 129.000],
    ["M9", 69.580, 133.000],
    ["M9", 69.580, 167.000],
    ["M9", 69.580, 171.000],
    ["M9", 69.580, 175.000],
    ["M9", 69.580, 179.000],
    ["M9", 69.580, 183.000],
    ["M9", 69.580, 217.000],
    ["M9", 69.580, 221.000],
    ["M9", 69.580, 225.000],
    ["M9", 69.580, 229.000],
    ["M9", 69.580, 233.000],
    ["M9", 69.580, 267.000],
    ["M9", 69.580, 271.000],
    ["M9", 69.580, 275.000],
    ["M9", 69.580, 279.000],
    ["M9", 69.580, 283.000],
    ["M9", 69.580, 317.000],
    ["M9", 69.580, 321.000],
    ["M9", 69.580, 325.000],
    ["M9", 69.580, 329.000],
    ["M9", 69.580, 333.000],
    ["M9", 69.580, 367.000],
    ["M9", 69.580, 371.000],
    ["M9", 69.580, 375.000],
    ["M9", 69.580, 379.000],
    ["M9", 69.580, 383.000],
    ["M9", 69.580, 417.000],
    ["M9", 69.580, 421.000],
    ["M9", 69.580, 425.000],
    ["M9", 69.580, 429.000],
    ["M9", 69.580, 433.000],
    ["M9", 69.580, 467.000],
    ["M9", 69.580, 471.000],
    ["M9", 69.580, 475.000],
    ["M9", 69.580, 479.000],
    ["M9", 69.580, 483.000],
    ["M9", 119.580, 17.000],
    ["M9", 119.580, 21.000],
    ["M9", 119.580, 25.000],
    ["M9", 119.580, 29.000],
    ["M9", 119.580, 33.000],
    ["M9", 119.580, 67.000],
    ["M9", 119.580, 71.000],
    ["M9", 119.580, 75.000],
    ["M9", 119.580, 79.000],
    ["M9", 119.580, 83.000],
    ["M9", 119.580, 117.000],
    ["M9", 119.580, 121.000],
    ["M9", 119.580, 125.000],
    ["M9", 119.580, 129.000],
    ["M9", 119.580, 133.000],
    ["M9", 119.580, 167.000],
    ["M9", 119.580, 171.000],
    ["M9", 119.580, 175.000],
    ["M9", 119.580, 179.000],
    ["M9", 119.580, 183.000],
    ["M9", 119.580, 217.000],
    ["M9", 119.580, 221.000],
    ["M9", 119.580, 225.000],
    ["M9", 119.580, 229.000],
    ["M9", 119.580, 233.000],
    ["M9", 119.580, 267.000],
    ["M9", 119.580, 271.000],
    ["M9", 119.580, 275.000],
    ["M9", 119.580, 279.000],
    ["M9", 119.580, 283.000],
    ["M9", 119.580, 317.000],
    ["M9", 119.580, 321.000],
    ["M9", 119.580, 325.000],
    ["M9", 119.580, 329.000],
    ["M9", 119.580, 333.000],
    ["M9", 119.580, 367.000],
    ["M9", 119.580, 371.000],
    ["M9", 119.580, 375.000],
    ["M9", 119.580, 379.000],
    ["M9", 119.580, 383.000],
    ["M9", 119.580, 417.000],
    ["M9", 119.580, 421.000],
    ["M9", 119.580, 425.000],
    ["M9", 119.580, 429.000],
    ["M9", 119.580, 433.000],
    ["M9", 119.580, 467.000],
    ["M9", 119.580, 471.000],
    ["M9", 119.580, 475.000],
    ["M9", 119.580, 479.000],
    ["M9", 119.580, 483.000],
    ["M9", 169.580, 17.000],
    ["M9", 169.580, 21.000],
    ["M9", 169.580, 25.000],
    ["M9", 169.580, 29.000],
    ["M9", 169.580, 33.000],
    ["M9", 169.580, 67.000],
    ["M9", 169.580, 71.000],
    ["M9", 169.580, 75.000],
    ["M9", 169.580, 79.000],
    ["M9", 169.580, 83.000],
    ["M9", 169.580, 117.000],
    ["M9", 169.580, 121.000],
    ["M9", 169.580, 125.000],
    ["M9", 169.580, 129.000],
    ["M9", 169.580, 133.000],
    ["M9", 169.580, 167.000],
    ["M9", 169.580, 171.000],
    ["M9", 169.580, 175.000],
    ["M9", 169.580, 179.000],
    ["M9", 169.580, 183.000],
    ["M9", 169.580, 217.000],
    ["M9", 169.580, 221.000],
    ["M9", 169.580, 225.000],
    ["M9", 169.580, 229.000],
    ["M9", 169.580, 233.000],
    ["M9", 169.580, 267.000],
    ["M9", 169.580, 271.000],
    ["M9", 169.580, 275.000],
    ["M9", 169.580, 279.000],
    ["M9", 169.580, 283.000],
    ["M9", 169.580, 317.000],
    ["M9", 169.580, 321.000],
    ["M9", 169.580, 325.000],
    ["M9", 169.580, 329.000],
    ["M9", 169.580, 333.000],
    ["M9", 169.580, 367.000],
    ["M9", 169.580, 371.000],
    ["M9", 169.580, 375.000],
    ["M9", 169.580, 379.000],
    ["M9", 169.580, 383.000],
    ["M9", 169.580, 417.000],
    ["M9", 169.580, 421.000],
    ["M9", 169.580, 425.000],
    ["M9", 169.580, 429.000],
    ["M9", 169.580, 433.000],
    ["M9", 169.580, 467.000],
    ["M9", 169.580, 471.000],
    ["M9", 169.580, 475.000],
    ["M9", 169.580, 479.000],
    ["M9", 169.580, 483.000],
    ["M9", 219.580, 17.000],
    ["M9", 219.580, 21.000],
    ["M9", 219.580, 25.000],
    ["M9", 219.580, 29.000],
    ["M9", 219.580, 33.000],
    ["M9", 219.580, 67.000],
    ["M9", 219.580, 71.000],
    ["M9", 219.580, 75.000],
    ["M9", 219.580, 79.000],
    ["M9", 219.580, 83.000],
    ["M9", 219.580, 117.000],
    ["M9", 219.580, 121.000],
    ["M9", 219.580, 125.000],
    ["M9", 219.580, 129.000],
    ["M9", 219.580, 133.000],
    ["M9", 219.580, 167.000],
    ["M9", 219.580, 171.000],
    ["M9", 219.580, 175.000],
    ["M9", 219.580, 179.000],
    ["M9", 219.580, 183.000],
    ["M9", 219.580, 217.000],
    ["M9", 219.580, 221.000],
    ["M9", 219.580, 225.000],
    ["M9", 219.580, 229.000],
    ["M9", 219.580, 233.000],
    ["M9", 219.580, 267.000],
    ["M9", 219.580, 271.000],
    ["M9", 219.580, 275.000],
    ["M9", 219.580, 279.000],
    ["M9", 219.580, 283.000],
    ["M9", 219.580, 317.000],
    ["M9", 219.580, 321.000],
    ["M9", 219.580, 325.000],
    ["M9", 219.580, 329.000],
    ["M9", 219.580, 333.000],
    ["M9", 219.580, 367.000],
    ["M9", 219.580, 371.000],
    ["M9", 219.580, 375.000],
    ["M9", 219.580, 379.000],
    ["M9", 219.580, 383.000],
    ["M9", 219.580, 417.000],
    ["M9", 219.580, 421.000],
    ["M9", 219.580, 425.000],
    ["M9", 219.580, 429.000],
    ["M9", 219.580, 433.000],
    ["M9", 219.580, 467.000],
    ["M9", 219.580, 471.000],
    ["M9", 219.580, 475.000],
    ["M9", 219.580, 479.000],
    ["M9", 219.580, 483.000],
    ["M9", 269.580, 17.000],
    ["M9", 269.580, 21.000],
    ["M9", 269.580, 25.000],
    ["M9", 269.580, 29.000],
    ["M9", 269.580, 33.000],
    ["M9", 269.580, 67.000],
    ["M9", 269.580, 71.000],
    ["M9", 269.580, 75.000],
    ["M9", 269.580, 79.000],
    ["M9", 269.580, 83.000],
    ["M9", 269.580, 117.000],
    ["M9", 269.580, 121.000],
    ["M9", 269.580, 125.000],
    ["M9", 269.580, 129.000],
    ["M9", 269.580, 133.000],
    ["M9", 269.580, 167.000],
    ["M9", 269.580, 171.000],
    ["M9", 269.580, 175.000],
    ["M9", 269.580, 179.000],
    ["M9", 269.580, 183.000],
    ["M9", 269.580, 217.000],
    ["M9", 269.580, 221.000],
    ["M9", 269.580, 225.000],
    ["M9", 269.580, 229.000],
    ["M9", 269.580, 233.000],
    ["M9", 269.580, 267.000],
    ["M9", 269.580, 271.000],
    ["M9", 269.580, 275.000],
    ["M9", 269.580, 279.000],
    ["M9", 269.580, 283.000],
    ["M9", 269.580, 317.000],
    ["M9", 269.580, 321.000],
    ["M9", 269.580, 325.000],
    ["M9", 269.580, 329.000],
    ["M9", 269.580, 333.000],
    ["M9", 269.580, 367.000],
    ["M9", 269.580, 371.000],
    ["M9", 269.580, 375.000],
    ["M9", 269.580, 379.000],
    ["M9", 269.580, 383.000],
    ["M9", 269.580, 417.000],
    ["M9", 269.580, 421.000],
    ["M9", 269.580, 425.000],
    ["M9", 269.580, 429.000],
    ["M9", 269.580, 433.000],
    ["M9", 269.580, 467.000],
    ["M9", 269.580, 471.000],
    ["M9", 269.580, 475.000],
    ["M9", 269.580, 479.000],
    ["M9", 269.580, 483.000],
    ["M9", 319.580, 17.000],
    ["M9", 319.580, 21.000],
    ["M9", 319.580, 25.000],
    ["M9", 319.580, 29.000],
    ["M9", 319.580, 33.000],
    ["M9", 319.580, 67.000],
    ["M9", 319.580, 71.000],
    ["M9", 319.580, 75.000],
    ["M9", 319.580, 79.000],
    ["M9", 319.580, 83.000],
    ["M9", 319.580, 117.000],
    ["M9", 319.580, 121.000],
    ["M9", 319.580, 125.000],
    ["M9", 319.580, 129.000],
    ["M9", 319.580, 133.000],
    ["M9", 319.580, 167.000],
    ["M9", 319.580, 171.000],
    ["M9", 319.580, 175.000],
    ["M9", 319.580, 179.000],
    ["M9", 319.580, 183.000],
    ["M9", 319.580, 217.000],
    ["M9", 319.580, 221.000],
    ["M9", 319.580, 225.000],
    ["M9", 319.580, 229.000],
    ["M9", 319.580, 233.000],
    ["M9", 319.580, 267.000],
    ["M9", 319.580, 271.000],
    ["M9", 319.580, 275.000],
    ["M9", 319.580, 279.000],
    ["M9", 319.580, 283.000],
    ["M9", 319.580, 317.000],
    ["M9", 319.580, 321.000],
    ["M9", 319.580, 325.000],
    ["M9", 319.580, 329.000],
    ["M9", 319.580, 333.000],
    ["M9", 319.580, 367.000],
    ["M9", 319.580, 371.000],
    ["M9", 319.580, 375.000],
    ["M9", 319.580, 379.000],
    ["M9", 319.580, 383.000],
    ["M9", 319.580, 417.000],
    ["M9", 319.580, 421.000],
    ["M9", 319.580, 425.000],
    ["M9", 319.580, 429.000],
    ["M9", 319.580, 433.000],
    ["M9", 319.580, 467.000],
    ["M9", 319.580, 471.000],
    ["M9", 319.580, 475.000],
    ["M9", 319.580, 479.000],
    ["M9", 319.580, 483.000],
    ["M9", 369.580, 17.000],
    ["M9", 369.580, 21.000],
    ["M9", 369.580, 25.000],
    ["M9", 369.580, 29.000],
    ["M9", 369.580, 33.000],
    ["M9", 369.580, 67.000],
    ["M9", 369.580, 71.000],
    ["M9", 369.580, 75.000],
    ["M9", 369.580, 79.000],
    ["M9", 369.580, 83.000],
    ["M9", 369.580, 117.000],
    ["M9", 369.580, 121.000],
    ["M9", 369.580, 125.000],
    ["M9", 369.580, 129.000],
    ["M9", 369.580, 133.000],
    ["M9", 369.580, 167.000],
    ["M9", 369.580, 171.000],
    ["M9", 369.580, 175.000],
    ["M9", 369.580, 179.000],
    ["M9", 369.580, 183.000],
    ["M9", 369.580, 217.000],
    ["M9", 369.580, 221.000],
    ["M9", 369.580, 225.000],
    ["M9", 369.580, 229.000],
    ["M9", 369.580, 233.000],
    ["M9", 369.580, 267.000],
    ["M9", 369.580, 271.000],
    ["M9", 369.580, 275.000],
    ["M9", 369.580, 279.000],
    ["M9", 369.580, 283.000],
    ["M9", 369.580, 317.000],
    ["M9", 369.580, 321.000],
    ["M9", 369.580, 325.000],
    ["M9", 369.580, 329.000],
    ["M9", 369.580, 333.000],
    ["M9", 369.580, 367.000],
    ["M9", 369.580, 371.000],
    ["M9", 369.580, 375.000],
    ["M9", 369.580, 379.000],
    ["M9", 369.580, 383.000],
    ["M9", 369.580, 417.000],
    ["M9", 369.580, 421.000],
    ["M9", 369.580, 425.000],
    ["M9", 369.580, 429.000],
    ["M9", 369.580, 433.000],
    ["M9", 369.580, 467.000],
    ["M9", 369.580, 471.000],
    ["M9", 369.580, 475.000],
    ["M9", 369.580, 479.000],
    ["M9", 369.580, 483.000],
    ["M9", 419.580, 17.000],
    ["M9", 419.580, 21.000],
    ["M9", 419.580, 25.000],
    ["M9", 419.580, 29.000],
    ["M9", 419.580, 33.000],
    ["M9", 419.580, 67.000],
    ["M9", 419.580, 71.000],
    ["M9", 419.580, 75.000],
    ["M9", 419.580, 79.000],
    ["M9", 419.580, 83.000],
    ["M9", 419.580, 117.000],
    ["M9", 419.580, 121.000],
    ["M9", 419.580, 125.000],
    ["M9", 419.580, 129.000],
    ["M9", 419.580, 133.000],
    ["M9", 419.580, 167.000],
    ["M9", 419.580, 171.000],
    ["M9", 419.580, 175.000],
    ["M9", 419.580, 179.000],
    ["M9", 419.580, 183.000],
    ["M9", 419.580, 217.000],
    ["M9", 419.580, 221.000],
    ["M9", 419.580, 225.000],
    ["M9", 419.580, 229.000],
    ["M9", 419.580, 233.000],
    ["M9", 419.580, 267.000],
    ["M9", 419.580, 271.000],
    ["M9", 419.580, 275.000],
    ["M9", 419.580, 279.000],
    ["M9", 419.580, 283.000],
    ["M9", 419.580, 317.000],
    ["M9", 419.580, 321.000],
    ["M9", 419.580, 325.000],
    ["M9", 419.580, 329.000],
    ["M9", 419.580, 333.000],
    ["M9", 419.580, 367.000],
    ["M9", 419.580, 371.000],
    ["M9", 419.580, 375.000],
    ["M9", 419.580, 379.000],
    ["M9", 419.580, 383.000],
    ["M9", 419.580, 417.000],
    ["M9", 419.580, 421.000],
    ["M9", 419.580, 425.000],
    ["M9", 419.580, 429.000],
    ["M9", 419.580, 433.000],
    ["M9", 419.580, 467.000],
    ["M9", 419.580, 471.000],
    ["M9", 419.580, 475.000],
    ["M9", 419.580, 479.000],
    ["M9", 419.580, 483.000],
    ["M9", 469.580, 17.000],
    ["M9", 469.580, 21.000],
    ["M9", 469.580, 25.000],
    ["M9", 469.580, 29.000],
    ["M9", 469.580, 33.000],
    ["M9", 469.580, 67.000],
    ["M9", 469.580, 71.000],
    ["M9", 469.580, 75.000],
    ["M9", 469.580, 79.000],
    ["M9", 469.580, 83.000],
    ["M9", 469.580, 117.000],
    ["M9", 469.580, 121.000],
    ["M9", 469.580, 125.000],
    ["M9", 469.580, 129.000],
    ["M9", 469.580, 133.000],
    ["M9", 469.580, 167.000],
    ["M9", 469.580, 171.000],
    ["M9", 469.580, 175.000],
    ["M9", 469.580, 179.000],
    ["M9", 469.580, 183.000],
    ["M9", 469.580, 217.000],
    ["M9", 469.580, 221.000],
    ["M9", 469.580, 225.000],
    ["M9", 469.580, 229.000],
    ["M9", 469.580, 233.000],
    ["M9", 469.580, 267.000],
    ["M9", 469.580, 271.000],
    ["M9", 469.580, 275.000],
    ["M9", 469.580, 279.000],
    ["M9", 469.580, 283.000],
    ["M9", 469.580, 317.000],
    ["M9", 469.580, 321.000],
    ["M9", 469.580, 325.000],
    ["M9", 469.580, 329.000],
    ["M9", 469.580, 333.000],
    ["M9", 469.580, 367.000],
    ["M9", 469.580, 371.000],
    ["M9", 469.580, 375.000],
    ["M9", 469.580, 379.000],
    ["M9", 469.580, 383.000],
    ["M9", 469.580, 417.000],
    ["M9", 469.580, 421.000],
    ["M9", 469.580, 425.000],
    ["M9", 469.580, 429.000],
    ["M9", 469.580, 433.000],
    ["M9", 469.580, 467.000],
    ["M9", 469.580, 471.000],
    ["M9", 469.580, 475.000],
    ["M9", 469.580, 479.000],
    ["M9", 469.580, 483.000],
    ["M9", 519.580, 17.000],
    ["M9", 519.580, 21.000],
    ["M9", 519.580, 25.000],
    ["M9", 519.580, 29.000],
    ["M9", 519.580, 33.000],
    ["M9", 519.580, 67.000],
    ["M9", 519.580, 71.000],
    ["M9", 519.580, 75.000],
    ["M9", 519.580, 79.000],
    ["M9", 519.580, 83.000],
    ["M9", 519.580, 117.000],
    ["M9", 519.580, 121.000],
    ["M9", 519.580, 125.000],
    ["M9", 519.580, 129.000],
    ["M9", 519.580, 133.000],
    ["M9", 519.580, 167.000],
    ["M9", 519.580, 171.000],
    ["M9", 519.580, 175.000],
    ["M9", 519.580, 179.000],
    ["M9", 519.580, 183.000],
    ["M9", 519.580, 217.000],
    ["M9", 519.580, 221.000],
    ["M9", 519.580, 225.000],
    ["M9", 519.580, 229.000],
    ["M9", 519.580, 233.000],
    ["M9", 519.580, 267.000],
    ["M9", 519.580, 271.000],
    ["M9", 519.580, 275.000],
    ["M9", 519.580, 279.000],
    ["M9", 519.580, 283.000],
    ["M9", 519.580, 317.000],
    ["M9", 519.580, 321.000],
    ["M9", 519.580, 325.000],
    ["M9", 519.580, 329.000],
    ["M9", 519.580, 333.000],
    ["M9", 519.580, 367.000],
    ["M9", 519.580, 371.000],
    ["M9", 519.580, 375.000],
    ["M9", 519.580, 379.000],
    ["M9", 519.580, 383.000],
    ["M9", 519.580, 417.000],
    ["M9", 519.580, 421.000],
    ["M9", 519.580, 425.000],
    ["M9", 519.580, 429.000],
    ["M9", 519.580, 433.000],
    ["M9", 519.580, 467.000],
    ["M9", 519.580, 471.000],
    ["M9", 519.580, 475.000],
    ["M9", 519.580, 479.000],
    ["M9", 519.580, 483.000],
    ["M9", 569.580, 17.000],
    ["M9", 569.580, 21.000],
    ["M9", 569.580, 25.000],
    ["M9", 569.580, 29.000],
    ["M9", 569.580, 33.000],
    ["M9", 569.580, 67.000],
    ["M9", 569.580, 71.000],
    ["M9", 569.580, 75.000],
    ["M9", 569.580, 79.000],
    ["M9", 569.580, 83.000],
    ["M9", 569.580, 117.000],
    ["M9", 569.580, 121.000],
    ["M9", 569.580, 125.000],
    ["M9", 569.580, 129.000],
    ["M9", 569.580, 133.000],
    ["M9", 569.580, 167.000],
    ["M9", 569.580, 171.000],
    ["M9", 569.580, 175.000],
    ["M9", 569.580, 179.000],
    ["M9", 569.580, 183.000],
    ["M9", 569.580, 217.000],
    ["M9", 569.580, 221.000],
    ["M9", 569.580, 225.000],
    ["M9", 569.580, 229.000],
    ["M9", 569.580, 233.000],
    ["M9", 569.580, 267.000],
    ["M9", 569.580, 271.000],
    ["M9", 569.580, 275.000],
    ["M9", 569.580, 279.000],
    ["M9", 569.580, 283.000],
    ["M9", 569.580, 317.000],
    ["M9", 569.580, 321.000],
    ["M9", 569.580, 325.000],
    ["M9", 569.580, 329.000],
    ["M9", 569.580, 333.000],
    ["M9", 569.580, 367.000],
    ["M9", 569.580, 371.000],
    ["M9", 569.580, 375.000],
    ["M9", 569.580, 379.000],
    ["M9", 569.580, 383.000],
    ["M9", 569.580, 417.000],
    ["M9", 569.580, 421.000],
    ["M9", 569.580, 425.000],
    ["M9", 569.580, 429.000],
    ["M9", 569.580, 433.000],
    ["M9", 569.580, 467.000],
    ["M9", 569.580, 471.000],
    ["M9", 569.580, 475.000],
    ["M9", 569.580, 479.000],
    ["M9", 569.580, 483.000],
    ["M9", 619.580, 17.000],
    ["M9", 619.580, 21.000],
    ["M9", 619.580, 25.000],
    ["M9", 619.580, 29.000],
    ["M9", 619.580, 33.000],
    ["M9", 619.580, 67.000],
    ["M9", 619.580, 71.000],
    ["M9", 619.580, 75.000],
    ["M9", 619.580, 79.000],
    ["M9", 619.580, 83.000],
    ["M9", 619.580, 117.000],
    ["M9", 619.580, 121.000],
    ["M9", 619.580, 125.000],
    ["M9", 619.580, 129.000],
    ["M9", 619.580, 133.000],
    ["M9", 619.580, 167.000],
    ["M9", 619.580, 171.000],
    ["M9", 619.580, 175.000],
    ["M9", 619.580, 179.000],
    ["M9", 619.580, 183.000],
    ["M9", 619.580, 217.000],
    ["M9", 619.580, 221.000],
    ["M9", 619.580, 225.000],
    ["M9", 619.580, 229.000],
    ["M9", 619.580, 233.000],
    ["M9", 619.580, 267.000],
    ["M9", 619.580, 271.000],
    ["M9", 619.580, 275.000],
    ["M9", 619.580, 279.000],
    ["M9", 619.580, 283.000],
    ["M9", 619.580, 317.000],
    ["M9", 619.580, 321.000],
    ["M9", 619.580, 325.000],
    ["M9", 619.580, 329.000],
    ["M9", 619.580, 333.000],
    ["M9", 619.580, 367.000],
    ["M9", 619.580, 371.000],
    ["M9", 619.580, 375.000],
    ["M9", 619.580, 379.000],
    ["M9", 619.580, 383.000],
    ["M9", 619.580, 417.000],
    ["M9", 619.580, 421.000],
    ["M9", 619.580, 425.000],
    ["M9", 619.580, 429.000],
    ["M9", 619.580, 433.000],
    ["M9", 619.580, 467.000],
    ["M9", 619.580, 471.000],
    ["M9", 619.580, 475.000],
    ["M9", 619.580, 479.000],
    ["M9", 619.580, 483.000],
    ["M9", 669.580, 17.000],
    ["M9", 669.580, 21.000],
    ["M9", 669.580, 25.000],
    ["M9", 669.580, 29.000],
    ["M9", 669.580, 33.000],
    ["M9", 669.580, 67.000],
    ["M9", 669.580, 71.000],
    ["M9", 669.580, 75.000],
    ["M9", 669.580, 79.000],
    ["M9", 669.580, 83.000],
    ["M9", 669.580, 117.000],
    ["M9", 669.580, 121.000],
    ["M9", 669.580, 125.000],
    ["M9", 669.580, 129.000],
    ["M9", 669.580, 133.000],
    ["M9", 669.580, 167.000],
    ["M9", 669.580, 171.000],
    ["M9", 669.580, 175.000],
    ["M9", 669.580, 179.000],
    ["M9", 669.580, 183.000],
    ["M9", 669.580, 217.000],
    ["M9", 669.580, 221.000],
    ["M9", 669.580, 225.000],
    ["M9", 669.580, 229.000],
    ["M9", 669.580, 233.000],
    ["M9", 669.580, 267.000],
    ["M9", 669.580, 271.000],
    ["M9", 669.580, 275.000],
    ["M9", 669.580, 279.000],
    ["M9", 669.580, 283.000],
    ["M9", 669.580, 317.000],
    ["M9", 669.580, 321.000],
    ["M9", 669.580, 325.000],
    ["M9", 669.580, 329.000],
    ["M9", 669.580, 333.000],
    ["M9", 669.580, 367.000],
    ["M9", 669.580, 371.000],
    ["M9", 669.580, 375.000],
    ["M9", 669.580, 379.000],
    ["M9", 669.580, 383.000],
    ["M9", 669.580, 417.000],
    ["M9", 669.580, 421.000],
    ["M9", 669.580, 425.000],
    ["M9", 669.580, 429.000],
    ["M9", 669.580, 433.000],
    ["M9", 669.580, 467.000],
    ["M9", 669.580, 471.000],
    ["M9", 669.580, 475.000],
    ["M9", 669.580, 479.000],
    ["M9", 669.580, 483.000],
    ["M9", 719.580, 17.000],
    ["M9", 719.580, 21.000],
    ["M9", 719.580, 25.000],
    ["M9", 719.580, 29.000],
    ["M9", 719.580, 33.000],
    ["M9", 719.580, 67.000],
    ["M9", 719.580, 71.000],
    ["M9", 719.580, 75.000],
    ["M9", 719.580, 79.000],
    ["M9", 719.580, 83.000],
    ["M9", 719.580, 117.000],
    ["M9", 719.580, 121.000],
    ["M9", 719.580, 125.000],
    ["M9", 719.580, 129.000],
    ["M9", 719.580, 133.000],
    ["M9", 719.580, 167.000],
    ["M9", 719.580, 171.000],
    ["M9", 719.580, 175.000],
    ["M9", 719.580, 179.000],
    ["M9", 719.580, 183.000],
    ["M9", 719.580, 217.000],
    ["M9", 719.580, 221.000],
    ["M9", 719.580, 225.000],
    ["M9", 719.580, 229.000],
    ["M9", 719.580, 233.000],
    ["M9", 719.580, 267.000],
    ["M9", 719.580, 271.000],
    ["M9", 719.580, 275.000],
    ["M9", 719.580, 279.000],
    ["M9", 719.580, 283.000],
    ["M9", 719.580, 317.000],
    ["M9", 719.580, 321.000],
    ["M9", 719.580, 325.000],
    ["M9", 719.580, 329.000],
    ["M9", 719.580, 333.000],
    ["M9", 719.580, 367.000],
    ["M9", 719.580, 371.000],
    ["M9", 719.580, 375.000],
    ["M9", 719.580, 379.000],
    ["M9", 719.580, 383.000],
    ["M9", 719.580, 417.000],
    ["M9", 719.580, 421.000],
    ["M9", 719.580, 425.000],
    ["M9", 719.580, 429.000],
    ["M9", 719.580, 433.000],
    ["M9", 719.580, 467.000],
    ["M9", 719.580, 471.000],
    ["M9", 719.580, 475.000],
    ["M9", 719.580, 479.000],
    ["M9", 719.580, 483.000],
    ["M9", 769.580, 17.000],
    ["M9", 769.580, 21.000],
    ["M9", 769.580, 25.000],
    ["M9", 769.580, 29.000],
    ["M9", 769.580, 33.000],
    ["M9", 769.580, 67.000],
    ["M9", 769.580, 71.000],
    ["M9", 769.580, 75.000],
    ["M9", 769.580, 79.000],
    ["M9", 769.580, 83.000],
    ["M9", 769.580, 117.000],
    ["M9", 769.580, 121.000],
    ["M9", 769.580, 125.000],
    ["M9", 769.580, 129.000],
    ["M9", 769.580, 133.000],
    ["M9", 769.580, 167.000],
    ["M9", 769.580, 171.000],
    ["M9", 769.580, 175.000],
    ["M9", 769.580, 179.000],
    ["M9", 769.580, 183.000],
    ["M9", 769.580, 217.000],
    ["M9", 769.580, 221.000],
    ["M9", 769.580, 225.000],
    ["M9", 769.580, 229.000],
    ["M9", 769.580, 233.000],
    ["M9", 769.580, 267.000],
    ["M9", 769.580, 271.000],
    ["M9", 769.580, 275.000],
    ["M9", 769.580, 279.000],
    ["M9", 769.580, 283.000],
    ["M9", 769.580, 317.000],
    ["M9", 769.580, 321.000],
    ["M9", 769.580, 325.000],
    ["M9", 769.580, 329.000],
    ["M9", 769.580, 333.000],
    ["M9", 769.580, 367.000],
    ["M9", 769.580, 371.000],
    ["M9", 769.580, 375.000],
    ["M9", 769.580, 379.000],
    ["M9", 769.580, 383.000],
    ["M9", 769.580, 417.000],
    ["M9", 769.580, 421.000],
    ["M9", 769.580, 425.000],
    ["M9", 769.580, 429.000],
    ["M9", 769.580, 433.000],
    ["M9", 769.580, 467.000],
    ["M9", 769.580, 471.000],
    ["M9", 769.580, 475.000],
    ["M9", 769.580, 479.000],
    ["M9", 769.580, 483.000],
    ["M9", 819.580, 17.000],
    ["M9", 819.580, 21.000],
    ["M9", 819.580, 25.000],
    ["M9", 819.580, 29.000],
    ["M9", 819.580, 33.000],
    ["M9", 819.580, 67.000],
    ["M9", 819.580, 71.000],
    ["M9", 819.580, 75.000],
    ["M9", 819.580, 79.000],
    ["M9", 819.580, 83.000],
    ["M9", 819.580, 117.000],
    ["M9", 819.580, 121.000],
    ["M9", 819.580, 125.000],
    ["M9", 819.580, 129.000],
    ["M9", 819.580, 133.000],
    ["M9", 819.580, 167.000],
    ["M9", 819.580, 171.000],
    ["M9", 819.580, 175.000],
    ["M9", 819.580, 179.000],
    ["M9", 819.580, 183.000],
    ["M9", 819.580, 217.000],
    ["M9", 819.580, 221.000],
    ["M9", 819.580, 225.000],
    ["M9", 819.580, 229.000],
    ["M9", 819.580, 233.000],
    ["M9", 819.580, 267.000],
    ["M9", 819.580, 271.000],
    ["M9", 819.580, 275.000],
    ["M9", 819.580, 279.000],
    ["M9", 819.580, 283.000],
    ["M9", 819.580, 317.000],
    ["M9", 819.580, 321.000],
    ["M9", 819.580, 325.000],
    ["M9", 819.580, 329.000],
    ["M9", 819.580, 333.000],
    ["M9", 819.580, 367.000],
    ["M9", 819.580, 371.000],
    ["M9", 819.580, 375.000],
    ["M9", 819.580, 379.000],
    ["M9", 819.580, 383.000],
    ["M9", 819.580, 417.000],
    ["M9", 819.580, 421.000],
    ["M9", 819.580, 425.000],
    ["M9", 819.580, 429.000],
    ["M9", 819.580, 433.000],
    ["M9", 819.580, 467.000],
    ["M9", 819.580, 471.000],
    ["M9", 819.580, 475.000],
    ["M9", 819.580, 479.000],
    ["M9", 819.580, 483.000],
]
sources.VSS = [
    ["M9", 32.080, 42.000],
    ["M9", 32.080, 46.000],
    ["M9", 32.080, 50.000],
    ["M9", 32.080, 54.000],
    ["M9", 32.080, 58.000],
    ["M9", 32.080, 92.000],
    ["M9", 32.080, 96.000],
    ["M9", 32.080, 100.000],
    ["M9", 32.080, 104.000],
    ["M9", 32.080, 108.000],
    ["M9", 32.080, 142.000],
    ["M9", 32.080, 146.000],
    ["M9", 32.080, 150.000],
    ["M9", 32.080, 154.000],
    ["M9", 32.080, 158.000],
    ["M9", 32.080, 192.000],
    ["M9", 32.080, 196.000],
    ["M9", 32.080, 200.000],
    ["M9", 32.080, 204.000],
    ["M9", 32.080, 208.000],
    ["M9", 32.080, 242.000],
    ["M9", 32.080, 246.000],
    ["M9", 32.080, 250.000],
    ["M9", 32.080, 254.000],
    ["M9", 32.080, 258.000],
    ["M9", 32.080, 292.000],
    ["M9", 32.080, 296.000],
    ["M9", 32.080, 300.000],
    ["M9", 32.080, 304.000],
    ["M9", 32.080, 308.000],
    ["M9", 32.080, 342.000],
    ["M9", 32.080, 346.000],
    ["M9", 32.080, 350.000],
    ["M9", 32.080, 354.000],
    ["M9", 32.080, 358.000],
    ["M9", 32.080, 392.000],
    ["M9", 32.080, 396.000],
    ["M9", 32.080, 400.000],
    ["M9", 32.080, 404.000],
    ["M9", 32.080, 408.000],
    ["M9", 32.080, 442.000],
    ["M9", 32.080, 446.000],
    ["M9", 32.080, 450.000],
    ["M9", 32.080, 454.000],
    ["M9", 32.080, 458.000],
    ["M9", 82.080, 42.000],
    ["M9", 82.080, 46.000],
    ["M9", 82.080, 50.000],
    ["M9", 82.080, 54.000],
    ["M9", 82.080, 58.000],
    ["M9", 82.080, 92.000],
    ["M9", 82.080, 96.000],
    ["M9", 82.080, 100.000],
    ["M9", 82.080, 104.000],
    ["M9", 82.080, 108.000],
    ["M9", 82.080, 142.000],
    ["M9", 82.080, 146.000],
    ["M9", 82.080, 150.000],
    ["M9", 82.080, 154.000],
    ["M9", 82.080, 158.000],
    ["M9", 82.080, 192.000],
    ["M9", 82.080, 196.000],
    ["M9", 82.080, 200.000],
    ["M9", 82.080, 204.000],
    ["M9", 82.080, 208.000],
    ["M9", 82.080, 242.000],
    ["M9", 82.080, 246.000],
    ["M9", 82.080, 250.000],
    ["M9", 82.080, 254.000],
    ["M9", 82.080, 258.000],
    ["M9", 82.080, 292.000],
    ["M9", 82.080, 296.000],
    ["M9", 82.080, 300.000],
    ["M9", 82.080, 304.000],
    ["M9", 82.080, 308.000],
    ["M9", 82.080, 342.000],
    ["M9", 82.080, 346.000],
    ["M9", 82.080, 350.000],
    ["M9", 82.080, 354.000],
    ["M9", 82.080, 358.000],
    ["M9", 82.080, 392.000],
    ["M9", 82.080, 396.000],
    ["M9", 82.080, 400.000],
    ["M9", 82.080, 404.000],
    ["M9", 82.080, 408.000],
    ["M9", 82.080, 442.000],
    ["M9", 82.080, 446.000],
    ["M9", 82.080, 450.000],
    ["M9", 82.080, 454.000],
    ["M9", 82.080, 458.000],
    ["M9", 132.080, 42.000],
    ["M9", 132.080, 46.000],
    ["M9", 132.080, 50.000],
    ["M9", 132.080, 54.000],
    ["M9", 132.080, 58.000],
    ["M9", 132.080, 92.000],
    ["M9", 132.080, 96.000],
    ["M9", 132.080, 100.000],
    ["M9", 132.080, 104.000],
    ["M9", 132.080, 108.000],
    ["M9", 132.080, 142.000],
    ["M9", 132.080, 146.000],
    ["M9", 132.080, 150.000],
    ["M9", 132.080, 154.000],
    ["M9", 132.080, 158.000],
    ["M9", 132.080, 192.000],
    ["M9", 132.080, 196.000],
    ["M9", 132.080, 200.000],
    ["M9", 132.080, 204.000],
    ["M9", 132.080, 208.000],
    ["M9", 132.080, 242.000],
    ["M9", 132.080, 246.000],
    ["M9", 132.080, 250.000],
    ["M9", 132.080, 254.000],
    ["M9", 132.080, 258.000],
    ["M9", 132.080, 292.000],
    ["M9", 132.080, 296.000],
    ["M9", 132.080, 300.000],
    ["M9", 132.080, 304.000],
    ["M9", 132.080, 308.000],
    ["M9", 132.080, 342.000],
    ["M9", 132.080, 346.000],
    ["M9", 132.080, 350.000],
    ["M9", 132.080, 354.000],
    ["M9", 132.080, 358.000],
    ["M9", 132.080, 392.000],
    ["M9", 132.080, 396.000],
    ["M9", 132.080, 400.000],
    ["M9", 132.080, 404.000],
    ["M9", 132.080, 408.000],
    ["M9", 132.080, 442.000],
    ["M9", 132.080, 446.000],
    ["M9", 132.080, 450.000],
    ["M9", 132.080, 454.000],
    ["M9", 132.080, 458.000],
    ["M9", 182.080, 42.000],
    ["M9", 182.080, 46.000],
    ["M9", 182.080, 50.000],
    ["M9", 182.080, 54.000],
    ["M9", 182.080, 58.000],
    ["M9", 182.080, 92.000],
    ["M9", 182.080, 96.000],
    ["M9", 182.080, 100.000],
    ["M9", 182.080, 104.000],
    ["M9", 182.080, 108.000],
    ["M9", 182.080, 142.000],
    ["M9", 182.080, 146.000],
    ["M9", 182.080, 150.000],
    ["M9", 182.080, 154.000],
    ["M9", 182.080, 158.000],
    ["M9", 182.080, 192.000],
    ["M9", 182.080, 196.000],
    ["M9", 182.080, 200.000],
    ["M9", 182.080, 204.000],
    ["M9", 182.080, 208.000],
    ["M9", 182.080, 242.000],
    ["M9", 182.080, 246.000],
    ["M9", 182.080, 250.000],
    ["M9", 182.080, 254.000],
    ["M9", 182.080, 258.000],
    ["M9", 182.080, 292.000],
    ["M9", 182.080, 296.000],
    ["M9", 182.080, 300.000],
    ["M9", 182.080, 304.000],
    ["M9", 182.080, 308.000],
    ["M9", 182.080, 342.000],
    ["M9", 182.080, 346.000],
    ["M9", 182.080, 350.000],
    ["M9", 182.080, 354.000],
    ["M9", 182.080, 358.000],
    ["M9", 182.080, 392.000],
    ["M9", 182.080, 396.000],
    ["M9", 182.080, 400.000],
    ["M9", 182.080, 404.000],
    ["M9", 182.080, 408.000],
    ["M9", 182.080, 442.000],
    ["M9", 182.080, 446.000],
    ["M9", 182.080, 450.000],
    ["M9", 182.080, 454.000],
    ["M9", 182.080, 458.000],
    ["M9", 232.080, 42.000],
    ["M9", 232.080, 46.000],
    ["M9", 232.080, 50.000],
    ["M9", 232.080, 54.000],
    ["M9", 232.080, 58.000],
    ["M9", 232.080, 92.000],
    ["M9", 232.080, 96.000],
    ["M9", 232.080, 100.000],
    ["M9", 232.080, 104.000],
    ["M9", 232.080, 108.000],
    ["M9", 232.080, 142.000],
    ["M9", 232.080, 146.000],
    ["M9", 232.080, 150.000],
    ["M9", 232.080, 154.000],
    ["M9", 232.080, 158.000],
    ["M9", 232.080, 192.000],
    ["M9", 232.080, 196.000],
    ["M9", 232.080, 200.000],
    ["M9", 232.080, 204.000],
    ["M9", 232.080, 208.000],
    ["M9", 232.080, 242.000],
    ["M9", 232.080, 246.000],
    ["M9", 232.080, 250.000],
    ["M9", 232.080, 254.000],
    ["M9", 232.080, 258.000],
    ["M9", 232.080, 292.000],
    ["M9", 232.080, 296.000],
    ["M9", 232.080, 300.000],
    ["M9", 232.080, 304.000],
    ["M9", 232.080, 308.000],
    ["M9", 232.080, 342.000],
    ["M9", 232.080, 346.000],
    ["M9", 232.080, 350.000],
    ["M9", 232.080, 354.000],
    ["M9", 232.080, 358.000],
    ["M9", 232.080, 392.000],
    ["M9", 232.080, 396.000],
    ["M9", 232.080, 400.000],
    ["M9", 232.080, 404.000],
    ["M9", 232.080, 408.000],
    ["M9", 232.080, 442.000],
    ["M9", 232.080, 446.000],
    ["M9", 232.080, 450.000],
    ["M9", 232.080, 454.000],
    ["M9", 232.080, 458.000],
    ["M9", 282.080, 42.000],
    ["M9", 282.080, 46.000],
    ["M9", 282.080, 50.000],
    ["M9", 282.080, 54.000],
    ["M9", 282.080, 58.000],
    ["M9", 282.080, 92.000],
    ["M9", 282.080, 96.000],
    ["M9", 282.080, 100.000],
    ["M9", 282.080, 104.000],
    ["M9", 282.080, 108.000],
    ["M9", 282.080, 142.000],
    ["M9", 282.080, 146.000],
    ["M9", 282.080, 150.000],
    ["M9", 282.080, 154.000],
    ["M9", 282.080, 158.000],
    ["M9", 282.080, 192.000],
    ["M9", 282.080, 196.000],
    ["M9", 282.080, 200.000],
    ["M9", 282.080, 204.000],
    ["M9", 282.080, 208.000],
    ["M9", 282.080, 242.000],
    ["M9", 282.080, 246.000],
    ["M9", 282.080, 250.000],
    ["M9", 282.080, 254.000],
    ["M9", 282.080, 258.000],
    ["M9", 282.080, 292.000],
    ["M9", 282.080, 296.000],
    ["M9", 282.080, 300.000],
    ["M9", 282.080, 304.000],
    ["M9", 282.080, 308.000],
    ["M9", 282.080, 342.000],
    ["M9", 282.080, 346.000],
    ["M9", 282.080, 350.000],
    ["M9", 282.080, 354.000],
    ["M9", 282.080, 358.000],
    ["M9", 282.080, 392.000],
    ["M9", 282.080, 396.000],
    ["M9", 282.080, 400.000],
    ["M9", 282.080, 404.000],
    ["M9", 282.080, 408.000],
    ["M9", 282.080, 442.000],
    ["M9", 282.080, 446.000],
    ["M9", 282.080, 450.000],
    ["M9", 282.080, 454.000],
    ["M9", 282.080, 458.000],
    ["M9", 332.080, 42.000],
    ["M9", 332.080, 46.000],
    ["M9", 332.080, 50.000],
    ["M9", 332.080, 54.000],
    ["M9", 332.080, 58.000],
    ["M9", 332.080, 92.000],
    ["M9", 332.080, 96.000],
    ["M9", 332.080, 100.000],
    ["M9", 332.080, 104.000],
    ["M9", 332.080, 108.000],
    ["M9", 332.080, 142.000],
    ["M9", 332.080, 146.000],
    ["M9", 332.080, 150.000],
    ["M9", 332.080, 154.000],
    ["M9", 332.080, 158.000],
    ["M9", 332.080, 192.000],
    ["M9", 332.080, 196.000],
    ["M9", 332.080, 200.000],
    ["M9", 332.080, 204.000],
    ["M9", 332.080, 208.000],
    ["M9", 332.080, 242.000],
    ["M9", 332.080, 246.000],
    ["M9", 332.080, 250.000],
    ["M9", 332.080, 254.000],
    ["M9", 332.080, 258.000],
    ["M9", 332.080, 292.000],
    ["M9", 332.080, 296.000],
    ["M9", 332.080, 300.000],
    ["M9", 332.080, 304.000],
    ["M9", 332.080, 308.000],
    ["M9", 332.080, 342.000],
    ["M9", 332.080, 346.000],
    ["M9", 332.080, 350.000],
    ["M9", 332.080, 354.000],
    ["M9", 332.080, 358.000],
    ["M9", 332.080, 392.000],
    ["M9", 332.080, 396.000],
    ["M9", 332.080, 400.000],
    ["M9", 332.080, 404.000],
    ["M9", 332.080, 408.000],
    ["M9", 332.080, 442.000],
    ["M9", 332.080, 446.000],
    ["M9", 332.080, 450.000],
    ["M9", 332.080, 454.000],
    ["M9", 332.080, 458.000],
    ["M9", 382.080, 42.000],
    ["M9", 382.080, 46.000],
    ["M9", 382.080, 50.000],
    ["M9", 382.080, 54.000],
    ["M9", 382.080, 58.000],
    ["M9", 382.080, 92.000],
    ["M9", 382.080, 96.000],
    ["M9", 382.080, 100.000],
    ["M9", 382.080, 104.000],
    ["M9", 382.080, 108.000],
    ["M9", 382.080, 142.000],
    ["M9", 382.080, 146.000],
    ["M9", 382.080, 150.000],
    ["M9", 382.080, 154.000],
    ["M9", 382.080, 158.000],
    ["M9", 382.080, 192.000],
    ["M9", 382.080, 196.000],
    ["M9", 382.080, 200.000],
    ["M9", 382.080, 204.000],
    ["M9", 382.080, 208.000],
    ["M9", 382.080, 242.000],
    ["M9", 382.080, 246.000],
    ["M9", 382.080, 250.000],
    ["M9", 382.080, 254.000],
    ["M9", 382.080, 258.000],
    ["M9", 382.080, 292.000],
    ["M9", 382.080, 296.000],
    ["M9", 382.080, 300.000],
    ["M9", 382.080, 304.000],
    ["M9", 382.080, 308.000],
    ["M9", 382.080, 342.000],
    ["M9", 382.080, 346.000],
    ["M9", 382.080, 350.000],
    ["M9", 382.080, 354.000],
    ["M9", 382.080, 358.000],
    ["M9", 382.080, 392.000],
    ["M9", 382.080, 396.000],
    ["M9", 382.080, 400.000],
    ["M9", 382.080, 404.000],
    ["M9", 382.080, 408.000],
    ["M9", 382.080, 442.000],
    ["M9", 382.080, 446.000],
    ["M9", 382.080, 450.000],
    ["M9", 382.080, 454.000],
    ["M9", 382.080, 458.000],
    ["M9", 432.080, 42.000],
    ["M9", 432.080, 46.000],
    ["M9", 432.080, 50.000],
    ["M9", 432.080, 54.000],
    ["M9", 432.080, 58.000],
    ["M9", 432.080, 92.000],
    ["M9", 432.080, 96.000],
    ["M9", 432.080, 100.000],
    ["M9", 432.080, 104.000],
    ["M9", 432.080, 108.000],
    ["M9", 432.080, 142.000],
    ["M9", 432.080, 146.000],
    ["M9", 432.080, 150.000],
    ["M9", 432.080, 154.000],
    ["M9", 432.080, 158.000],
    ["M9", 432.080, 192.000],
    ["M9", 432.080, 196.000],
    ["M9", 432.080, 200.000],
    ["M9", 432.080, 204.000],
    ["M9", 432.080, 208.000],
    ["M9", 432.080, 242.000],
    ["M9", 432.080, 246.000],
    ["M9", 432.080, 250.000],
    ["M9", 432.080, 254.000],
    ["M9", 432.080, 258.000],
    ["M9", 432.080, 292.000],
    ["M9", 432.080, 296.000],
    ["M9", 432.080, 300.000],
    ["M9", 432.080, 304.000],
    ["M9", 432.080, 308.000],
    ["M9", 432.080, 342.000],
    ["M9", 432.080, 346.000],
    ["M9", 432.080, 350.000],
    ["M9", 432.080, 354.000],
    ["M9", 432.080, 358.000],
    ["M9", 432.080, 392.000],
    ["M9", 432.080, 396.000],
    ["M9", 432.080, 400.000],
    ["M9", 432.080, 404.000],
    ["M9", 432.080, 408.000],
    ["M9", 432.080, 442.000],
    ["M9", 432.080, 446.000],
    ["M9", 432.080, 450.000],
    ["M9", 432.080, 454.000],
    ["M9", 432.080, 458.000],
    ["M9", 482.080, 42.000],
    ["M9", 482.080, 46.000],
    ["M9", 482.080, 50.000],
    ["M9", 482.080, 54.000],
    ["M9", 482.080, 58.000],
    ["M9", 482.080, 92.000],
    ["M9", 482.080, 96.000],
    ["M9", 482.080, 100.000],
    ["M9", 482.080, 104.000],
    ["M9", 482.080, 108.000],
    ["M9", 482.080, 142.000],
    ["M9", 482.080, 146.000],
    ["M9", 482.080, 150.000],
    ["M9", 482.080, 154.000],
    ["M9", 482.080, 158.000],
    ["M9", 482.080, 192.000],
    ["M9", 482.080, 196.000],
    ["M9", 482.080, 200.000],
    ["M9", 482.080, 204.000],
    ["M9", 482.080, 208.000],
    ["M9", 482.080, 242.000],
    ["M9", 482.080, 246.000],
    ["M9", 482.080, 250.000],
    ["M9", 482.080, 254.000],
    ["M9", 482.080, 258.000],
    ["M9", 482.080, 292.000],
    ["M9", 482.080, 296.000],
    ["M9", 482.080, 300.000],
    ["M9", 482.080, 304.000],
    ["M9", 482.080, 308.000],
    ["M9", 482.080, 342.000],
    ["M9", 482.080, 346.000],
    ["M9", 482.080, 350.000],
    ["M9", 482.080, 354.000],
    ["M9", 482.080, 358.000],
    ["M9", 482.080, 392.000],
    ["M9", 482.080, 396.000],
    ["M9", 482.080, 400.000],
    ["M9", 482.080, 404.000],
    ["M9", 482.080, 408.000],
    ["M9", 482.080, 442.000],
    ["M9", 482.080, 446.000],
    ["M9", 482.080, 450.000],
    ["M9", 482.080, 454.000],
    ["M9", 482.080, 458.000],
    ["M9", 532.080, 42.000],
    ["M9", 532.080, 46.000],
    ["M9", 532.080, 50.000],
    ["M9", 532.080, 54.000],
    ["M9", 532.080, 58.000],
    ["M9", 532.080, 92.000],
    ["M9", 532.080, 96.000],
    ["M9", 532.080, 100.000],
    ["M9", 532.080, 104.000],
    ["M9", 532.080, 108.000],
    ["M9", 532.080, 142.000],
    ["M9", 532.080, 146.000],
    ["M9", 532.080, 150.000],
    ["M9", 532.080, 154.000],
    ["M9", 532.080, 158.000],
    ["M9", 532.080, 192.000],
    ["M9", 532.080, 196.000],
    ["M9", 532.080, 200.000],
    ["M9", 532.080, 204.000],
    ["M9", 532.080, 208.000],
    ["M9", 532.080, 242.000],
    ["M9", 532.080, 246.000],
    ["M9", 532.080, 250.000],
    ["M9", 532.080, 254.000],
    ["M9", 532.080, 258.000],
    ["M9", 532.080, 292.000],
    ["M9", 532.080, 296.000],
    ["M9", 532.080, 300.000],
    ["M9", 532.080, 304.000],
    ["M9", 532.080, 308.000],
    ["M9", 532.080, 342.000],
    ["M9", 532.080, 346.000],
    ["M9", 532.080, 350.000],
    ["M9", 532.080, 354.000],
    ["M9", 532.080, 358.000],
    ["M9", 532.080, 392.000],
    ["M9", 532.080, 396.000],
    ["M9", 532.080, 400.000],
    ["M9", 532.080, 404.000],
    ["M9", 532.080, 408.000],
    ["M9", 532.080, 442.000],
    ["M9", 532.080, 446.000],
    ["M9", 532.080, 450.000],
    ["M9", 532.080, 454.000],
    ["M9", 532.080, 458.000],
    ["M9", 582.080, 42.000],
    ["M9", 582.080, 46.000],
    ["M9", 582.080, 50.000],
    ["M9", 582.080, 54.000],
    ["M9", 582.080, 58.000],
    ["M9", 582.080, 92.000],
    ["M9", 582.080, 96.000],
    ["M9", 582.080, 100.000],
    ["M9", 582.080, 104.000],
    ["M9", 582.080, 108.000],
    ["M9", 582.080, 142.000],
    ["M9", 582.080, 146.000],
    ["M9", 582.080, 150.000],
    ["M9", 582.080, 154.000],
    ["M9", 582.080, 158.000],
    ["M9", 582.080, 192.000],
    ["M9", 582.080, 196.000],
    ["M9", 582.080, 200.000],
    ["M9", 582.080, 204.000],
    ["M9", 582.080, 208.000],
    ["M9", 582.080, 242.000],
    ["M9", 582.080, 246.000],
    ["M9", 582.080, 250.000],
    ["M9", 582.080, 254.000],
    ["M9", 582.080, 258.000],
    ["M9", 582.080, 292.000],
    ["M9", 582.080, 296.000],
    ["M9", 582.080, 300.000],
    ["M9", 582.080, 304.000],
    ["M9", 582.080, 308.000],
    ["M9", 582.080, 342.000],
    ["M9", 582.080, 346.000],
    ["M9", 582.080, 350.000],
    ["M9", 582.080, 354.000],
    ["M9", 582.080, 358.000],
    ["M9", 582.080, 392.000],
    ["M9", 582.080, 396.000],
    ["M9", 582.080, 400.000],
    ["M9", 582.080, 404.000],
    ["M9", 582.080, 408.000],
    ["M9", 582.080, 442.000],
    ["M9", 582.080, 446.000],
    ["M9", 582.080, 450.000],
    ["M9", 582.080, 454.000],
    ["M9", 582.080, 458.000],
    ["M9", 632.080, 42.000],
    ["M9", 632.080, 46.000],
    ["M9", 632.080, 50.000],
    ["M9", 632.080, 54.000],
    ["M9", 632.080, 58.000],
    ["M9", 632.080, 92.000],
    ["M9", 632.080, 96.000],
    ["M9", 632.080, 100.000],
    ["M9", 632.080, 104.000],
    ["M9", 632.080, 108.000],
    ["M9", 632.080, 142.000],
    ["M9", 632.080, 146.000],
    ["M9", 632.080, 150.000],
    ["M9", 632.080, 154.000],
    ["M9", 632.080, 158.000],
    ["M9", 632.080, 192.000],
    ["M9", 632.080, 196.000],
    ["M9", 632.080, 200.000],
    ["M9", 632.080, 204.000],
    ["M9", 632.080, 208.000],
    ["M9", 632.080, 242.000],
    ["M9", 632.080, 246.000],
    ["M9", 632.080, 250.000],
    ["M9", 632.080, 254.000],
    ["M9", 632.080, 258.000],
    ["M9", 632.080, 292.000],
    ["M9", 632.080, 296.000],
    ["M9", 632.080, 300.000],
    ["M9", 632.080, 304.000],
    ["M9", 632.080, 308.000],
    ["M9", 632.080, 342.000],
    ["M9", 632.080, 346.000],
    ["M9", 632.080, 350.000],
    ["M9", 632.080, 354.000],
    ["M9", 632.080, 358.000],
    ["M9", 632.080, 392.000],
    ["M9", 632.080, 396.000],
    ["M9", 632.080, 400.000],
    ["M9", 632.080, 404.000],
    ["M9", 632.080, 408.000],
    ["M9", 632.080, 442.000],
    ["M9", 632.080, 446.000],
    ["M9", 632.080, 450.000],
    ["M9", 632.080, 454.000],
    ["M9", 632.080, 458.000],
    ["M9", 682.080, 42.000],
    ["M9", 682.080, 46.000],
    ["M9", 682.080, 50.000],
    ["M9", 682.080, 54.000],
    ["M9", 682.080, 58.000],
    ["M9", 682.080, 92.000],
    ["M9", 682.080, 96.000],
    ["M9", 682.080, 100.000],
    ["M9", 682.080, 104.000],
    ["M9", 682.080, 108.000],
    ["M9", 682.080, 142.000],
    ["M9", 682.080, 146.000],
    ["M9", 682.080, 150.000],
    ["M9", 682.080, 154.000],
    ["M9", 682.080, 158.000],
    ["M9", 682.080, 192.000],
    ["M9", 682.080, 196.000],
    ["M9", 682.080, 200.000],
    ["M9", 682.080, 204.000],
    ["M9", 682.080, 208.000],
    ["M9", 682.080, 242.000],
    ["M9", 682.080, 246.000],
    ["M9", 682.080, 250.000],
    ["M9", 682.080, 254.000],
    ["M9", 682.080, 258.000],
    ["M9", 682.080, 292.000],
    ["M9", 682.080, 296.000],
    ["M9", 682.080, 300.000],
    ["M9", 682.080, 304.000],
    ["M9", 682.080, 308.000],
    ["M9", 682.080, 342.000],
    ["M9", 682.080, 346.000],
    ["M9", 682.080, 350.000],
    ["M9", 682.080, 354.000],
    ["M9", 682.080, 358.000],
    ["M9", 682.080, 392.000],
    ["M9", 682.080, 396.000],
    ["M9", 682.080, 400.000],
    ["M9", 682.080, 404.000],
    ["M9", 682.080, 408.000],
    ["M9", 682.080, 442.000],
    ["M9", 682.080, 446.000],
    ["M9", 682.080, 450.000],
    ["M9", 682.080, 454.000],
    ["M9", 682.080, 458.000],
    ["M9", 732.080, 42.000],
    ["M9", 732.080, 46.000],
    ["M9", 732.080, 50.000],
    ["M9", 732.080, 54.000],
    ["M9", 732.080, 58.000],
    ["M9", 732.080, 92.000],
    ["M9", 732.080, 96.000],
    ["M9", 732.080, 100.000],
    ["M9", 732.080, 104.000],
    ["M9", 732.080, 108.000],
    ["M9", 732.080, 142.000],
    ["M9", 732.080, 146.000],
    ["M9", 732.080, 150.000],
    ["M9", 732.080, 154.000],
    ["M9", 732.080, 158.000],
    ["M9", 732.080, 192.000],
    ["M9", 732.080, 196.000],
    ["M9", 732.080, 200.000],
    ["M9", 732.080, 204.000],
    ["M9", 732.080, 208.000],
    ["M9", 732.080, 242.000],
    ["M9", 732.080, 246.000],
    ["M9", 732.080, 250.000],
    ["M9", 732.080, 254.000],
    ["M9", 732.080, 258.000],
    ["M9", 732.080, 292.000],
    ["M9", 732.080, 296.000],
    ["M9", 732.080, 300.000],
    ["M9", 732.080, 304.000],
    ["M9", 732.080, 308.000],
    ["M9", 732.080, 342.000],
    ["M9", 732.080, 346.000],
    ["M9", 732.080, 350.000],
    ["M9", 732.080, 354.000],
    ["M9", 732.080, 358.000],
    ["M9", 732.080, 392.000],
    ["M9", 732.080, 396.000],
    ["M9", 732.080, 400.000],
    ["M9", 732.080, 404.000],
    ["M9", 732.080, 408.000],
    ["M9", 732.080, 442.000],
    ["M9", 732.080, 446.000],
    ["M9", 732.080, 450.000],
    ["M9", 732.080, 454.000],
    ["M9", 732.080, 458.000],
    ["M9", 782.080, 42.000],
    ["M9", 782.080, 46.000],
    ["M9", 782.080, 50.000],
    ["M9", 782.080, 54.000],
    ["M9", 782.080, 58.000],
    ["M9", 782.080, 92.000],
    ["M9", 782.080, 96.000],
    ["M9", 782.080, 100.000],
    ["M9", 782.080, 104.000],
    ["M9", 782.080, 108.000],
    ["M9", 782.080, 142.000],
    ["M9", 782.080, 146.000],
    ["M9", 782.080, 150.000],
    ["M9", 782.080, 154.000],
    ["M9", 782.080, 158.000],
    ["M9", 782.080, 192.000],
    ["M9", 782.080, 196.000],
    ["M9", 782.080, 200.000],
    ["M9", 782.080, 204.000],
    ["M9", 782.080, 208.000],
    ["M9", 782.080, 242.000],
    ["M9", 782.080, 246.000],
    ["M9", 782.080, 250.000],
    ["M9", 782.080, 254.000],
    ["M9", 782.080, 258.000],
    ["M9", 782.080, 292.000],
    ["M9", 782.080, 296.000],
    ["M9", 782.080, 300.000],
    ["M9", 782.080, 304.000],
    ["M9", 782.080, 308.000],
    ["M9", 782.080, 342.000],
    ["M9", 782.080, 346.000],
    ["M9", 782.080, 350.000],
    ["M9", 782.080, 354.000],
    ["M9", 782.080, 358.000],
    ["M9", 782.080, 392.000],
    ["M9", 782.080, 396.000],
    ["M9", 782.080, 400.000],
    ["M9", 782.080, 404.000],
    ["M9", 782.080, 408.000],
    ["M9", 782.080, 442.000],
    ["M9", 782.080, 446.000],
    ["M9", 782.080, 450.000],
    ["M9", 782.080, 454.000],
    ["M9", 782.080, 458.000],
]
