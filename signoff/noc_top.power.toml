# Fabric top level power: static drop at SS, 0.63 V, fed from the full-size product's bumps

# Bump feed points, written by scripts/bump_sources.py
# from build/top/place.def; rerun the script after the top's floorplan changes
[power]
sources.VDD = [
  ["M9", 32.5, 21.0],
  ["M9", 32.5, 25.0],
  ["M9", 32.5, 29.0],
  ["M9", 22.5, 21.0],
  ["M9", 22.5, 25.0],
  ["M9", 22.5, 29.0],
  ["M9", 132.5, 21.0],
  ["M9", 132.5, 25.0],
  ["M9", 132.5, 29.0],
  ["M9", 122.5, 21.0],
  ["M9", 122.5, 25.0],
  ["M9", 122.5, 29.0],
  ["M9", 232.5, 21.0],
  ["M9", 232.5, 25.0],
  ["M9", 232.5, 29.0],
  ["M9", 222.5, 21.0],
  ["M9", 222.5, 25.0],
  ["M9", 222.5, 29.0],
  ["M9", 332.5, 21.0],
  ["M9", 332.5, 25.0],
  ["M9", 332.5, 29.0],
  ["M9", 322.5, 21.0],
  ["M9", 322.5, 25.0],
  ["M9", 322.5, 29.0],
  ["M9", 432.5, 21.0],
  ["M9", 432.5, 25.0],
  ["M9", 432.5, 29.0],
  ["M9", 422.5, 21.0],
  ["M9", 422.5, 25.0],
  ["M9", 422.5, 29.0],
  ["M9", 82.5, 71.0],
  ["M9", 82.5, 75.0],
  ["M9", 82.5, 79.0],
  ["M9", 72.5, 71.0],
  ["M9", 72.5, 75.0],
  ["M9", 72.5, 79.0],
  ["M9", 182.5, 71.0],
  ["M9", 182.5, 75.0],
  ["M9", 182.5, 79.0],
  ["M9", 172.5, 71.0],
  ["M9", 172.5, 75.0],
  ["M9", 172.5, 79.0],
  ["M9", 282.5, 71.0],
  ["M9", 282.5, 75.0],
  ["M9", 282.5, 79.0],
  ["M9", 272.5, 71.0],
  ["M9", 272.5, 75.0],
  ["M9", 272.5, 79.0],
  ["M9", 382.5, 71.0],
  ["M9", 382.5, 75.0],
  ["M9", 382.5, 79.0],
  ["M9", 372.5, 71.0],
  ["M9", 372.5, 75.0],
  ["M9", 372.5, 79.0],
  ["M9", 482.5, 71.0],
  ["M9", 482.5, 75.0],
  ["M9", 482.5, 79.0],
  ["M9", 472.5, 71.0],
  ["M9", 472.5, 75.0],
  ["M9", 472.5, 79.0],
  ["M9", 32.5, 121.0],
  ["M9", 32.5, 125.0],
  ["M9", 32.5, 129.0],
  ["M9", 22.5, 121.0],
  ["M9", 22.5, 125.0],
  ["M9", 22.5, 129.0],
  ["M9", 132.5, 121.0],
  ["M9", 132.5, 125.0],
  ["M9", 132.5, 129.0],
  ["M9", 122.5, 121.0],
  ["M9", 122.5, 125.0],
  ["M9", 122.5, 129.0],
  ["M9", 232.5, 121.0],
  ["M9", 232.5, 125.0],
  ["M9", 232.5, 129.0],
  ["M9", 222.5, 121.0],
  ["M9", 222.5, 125.0],
  ["M9", 222.5, 129.0],
  ["M9", 332.5, 121.0],
  ["M9", 332.5, 125.0],
  ["M9", 332.5, 129.0],
  ["M9", 322.5, 121.0],
  ["M9", 322.5, 125.0],
  ["M9", 322.5, 129.0],
  ["M9", 432.5, 121.0],
  ["M9", 432.5, 125.0],
  ["M9", 432.5, 129.0],
  ["M9", 422.5, 121.0],
  ["M9", 422.5, 125.0],
  ["M9", 422.5, 129.0],
  ["M9", 82.5, 171.0],
  ["M9", 82.5, 175.0],
  ["M9", 82.5, 179.0],
  ["M9", 72.5, 171.0],
  ["M9", 72.5, 175.0],
  ["M9", 72.5, 179.0],
  ["M9", 182.5, 171.0],
  ["M9", 182.5, 175.0],
  ["M9", 182.5, 179.0],
  ["M9", 172.5, 171.0],
  ["M9", 172.5, 175.0],
  ["M9", 172.5, 179.0],
  ["M9", 282.5, 171.0],
  ["M9", 282.5, 175.0],
  ["M9", 282.5, 179.0],
  ["M9", 272.5, 171.0],
  ["M9", 272.5, 175.0],
  ["M9", 272.5, 179.0],
  ["M9", 382.5, 171.0],
  ["M9", 382.5, 175.0],
  ["M9", 382.5, 179.0],
  ["M9", 372.5, 171.0],
  ["M9", 372.5, 175.0],
  ["M9", 372.5, 179.0],
  ["M9", 482.5, 171.0],
  ["M9", 482.5, 175.0],
  ["M9", 482.5, 179.0],
  ["M9", 472.5, 171.0],
  ["M9", 472.5, 175.0],
  ["M9", 472.5, 179.0],
  ["M9", 32.5, 221.0],
  ["M9", 32.5, 225.0],
  ["M9", 32.5, 229.0],
  ["M9", 22.5, 221.0],
  ["M9", 22.5, 225.0],
  ["M9", 22.5, 229.0],
  ["M9", 132.5, 221.0],
  ["M9", 132.5, 225.0],
  ["M9", 132.5, 229.0],
  ["M9", 122.5, 221.0],
  ["M9", 122.5, 225.0],
  ["M9", 122.5, 229.0],
  ["M9", 232.5, 221.0],
  ["M9", 232.5, 225.0],
  ["M9", 232.5, 229.0],
  ["M9", 222.5, 221.0],
  ["M9", 222.5, 225.0],
  ["M9", 222.5, 229.0],
  ["M9", 332.5, 221.0],
  ["M9", 332.5, 225.0],
  ["M9", 332.5, 229.0],
  ["M9", 322.5, 221.0],
  ["M9", 322.5, 225.0],
  ["M9", 322.5, 229.0],
  ["M9", 432.5, 221.0],
  ["M9", 432.5, 225.0],
  ["M9", 432.5, 229.0],
  ["M9", 422.5, 221.0],
  ["M9", 422.5, 225.0],
  ["M9", 422.5, 229.0],
  ["M9", 82.5, 271.0],
  ["M9", 82.5, 275.0],
  ["M9", 82.5, 279.0],
  ["M9", 72.5, 271.0],
  ["M9", 72.5, 275.0],
  ["M9", 72.5, 279.0],
  ["M9", 182.5, 271.0],
  ["M9", 182.5, 275.0],
  ["M9", 182.5, 279.0],
  ["M9", 172.5, 271.0],
  ["M9", 172.5, 275.0],
  ["M9", 172.5, 279.0],
  ["M9", 282.5, 271.0],
  ["M9", 282.5, 275.0],
  ["M9", 282.5, 279.0],
  ["M9", 272.5, 271.0],
  ["M9", 272.5, 275.0],
  ["M9", 272.5, 279.0],
  ["M9", 382.5, 271.0],
  ["M9", 382.5, 275.0],
  ["M9", 382.5, 279.0],
  ["M9", 372.5, 271.0],
  ["M9", 372.5, 275.0],
  ["M9", 372.5, 279.0],
  ["M9", 482.5, 271.0],
  ["M9", 482.5, 275.0],
  ["M9", 482.5, 279.0],
  ["M9", 472.5, 271.0],
  ["M9", 472.5, 275.0],
  ["M9", 472.5, 279.0],
]
sources.VSS = [
  ["M9", 77.5, 21.0],
  ["M9", 77.5, 25.0],
  ["M9", 77.5, 29.0],
  ["M9", 67.5, 21.0],
  ["M9", 67.5, 25.0],
  ["M9", 67.5, 29.0],
  ["M9", 177.5, 21.0],
  ["M9", 177.5, 25.0],
  ["M9", 177.5, 29.0],
  ["M9", 167.5, 21.0],
  ["M9", 167.5, 25.0],
  ["M9", 167.5, 29.0],
  ["M9", 277.5, 21.0],
  ["M9", 277.5, 25.0],
  ["M9", 277.5, 29.0],
  ["M9", 267.5, 21.0],
  ["M9", 267.5, 25.0],
  ["M9", 267.5, 29.0],
  ["M9", 377.5, 21.0],
  ["M9", 377.5, 25.0],
  ["M9", 377.5, 29.0],
  ["M9", 367.5, 21.0],
  ["M9", 367.5, 25.0],
  ["M9", 367.5, 29.0],
  ["M9", 477.5, 21.0],
  ["M9", 477.5, 25.0],
  ["M9", 477.5, 29.0],
  ["M9", 467.5, 21.0],
  ["M9", 467.5, 25.0],
  ["M9", 467.5, 29.0],
  ["M9", 27.5, 71.0],
  ["M9", 27.5, 75.0],
  ["M9", 27.5, 79.0],
  ["M9", 17.5, 71.0],
  ["M9", 17.5, 75.0],
  ["M9", 17.5, 79.0],
  ["M9", 127.5, 71.0],
  ["M9", 127.5, 75.0],
  ["M9", 127.5, 79.0],
  ["M9", 117.5, 71.0],
  ["M9", 117.5, 75.0],
  ["M9", 117.5, 79.0],
  ["M9", 227.5, 71.0],
  ["M9", 227.5, 75.0],
  ["M9", 227.5, 79.0],
  ["M9", 217.5, 71.0],
  ["M9", 217.5, 75.0],
  ["M9", 217.5, 79.0],
  ["M9", 327.5, 71.0],
  ["M9", 327.5, 75.0],
  ["M9", 327.5, 79.0],
  ["M9", 317.5, 71.0],
  ["M9", 317.5, 75.0],
  ["M9", 317.5, 79.0],
  ["M9", 427.5, 71.0],
  ["M9", 427.5, 75.0],
  ["M9", 427.5, 79.0],
  ["M9", 417.5, 71.0],
  ["M9", 417.5, 75.0],
  ["M9", 417.5, 79.0],
  ["M9", 77.5, 121.0],
  ["M9", 77.5, 125.0],
  ["M9", 77.5, 129.0],
  ["M9", 67.5, 121.0],
  ["M9", 67.5, 125.0],
  ["M9", 67.5, 129.0],
  ["M9", 177.5, 121.0],
  ["M9", 177.5, 125.0],
  ["M9", 177.5, 129.0],
  ["M9", 167.5, 121.0],
  ["M9", 167.5, 125.0],
  ["M9", 167.5, 129.0],
  ["M9", 277.5, 121.0],
  ["M9", 277.5, 125.0],
  ["M9", 277.5, 129.0],
  ["M9", 267.5, 121.0],
  ["M9", 267.5, 125.0],
  ["M9", 267.5, 129.0],
  ["M9", 377.5, 121.0],
  ["M9", 377.5, 125.0],
  ["M9", 377.5, 129.0],
  ["M9", 367.5, 121.0],
  ["M9", 367.5, 125.0],
  ["M9", 367.5, 129.0],
  ["M9", 477.5, 121.0],
  ["M9", 477.5, 125.0],
  ["M9", 477.5, 129.0],
  ["M9", 467.5, 121.0],
  ["M9", 467.5, 125.0],
  ["M9", 467.5, 129.0],
  ["M9", 27.5, 171.0],
  ["M9", 27.5, 175.0],
  ["M9", 27.5, 179.0],
  ["M9", 17.5, 171.0],
  ["M9", 17.5, 175.0],
  ["M9", 17.5, 179.0],
  ["M9", 127.5, 171.0],
  ["M9", 127.5, 175.0],
  ["M9", 127.5, 179.0],
  ["M9", 117.5, 171.0],
  ["M9", 117.5, 175.0],
  ["M9", 117.5, 179.0],
  ["M9", 227.5, 171.0],
  ["M9", 227.5, 175.0],
  ["M9", 227.5, 179.0],
  ["M9", 217.5, 171.0],
  ["M9", 217.5, 175.0],
  ["M9", 217.5, 179.0],
  ["M9", 327.5, 171.0],
  ["M9", 327.5, 175.0],
  ["M9", 327.5, 179.0],
  ["M9", 317.5, 171.0],
  ["M9", 317.5, 175.0],
  ["M9", 317.5, 179.0],
  ["M9", 427.5, 171.0],
  ["M9", 427.5, 175.0],
  ["M9", 427.5, 179.0],
  ["M9", 417.5, 171.0],
  ["M9", 417.5, 175.0],
  ["M9", 417.5, 179.0],
  ["M9", 77.5, 221.0],
  ["M9", 77.5, 225.0],
  ["M9", 77.5, 229.0],
  ["M9", 67.5, 221.0],
  ["M9", 67.5, 225.0],
  ["M9", 67.5, 229.0],
  ["M9", 177.5, 221.0],
  ["M9", 177.5, 225.0],
  ["M9", 177.5, 229.0],
  ["M9", 167.5, 221.0],
  ["M9", 167.5, 225.0],
  ["M9", 167.5, 229.0],
  ["M9", 277.5, 221.0],
  ["M9", 277.5, 225.0],
  ["M9", 277.5, 229.0],
  ["M9", 267.5, 221.0],
  ["M9", 267.5, 225.0],
  ["M9", 267.5, 229.0],
  ["M9", 377.5, 221.0],
  ["M9", 377.5, 225.0],
  ["M9", 377.5, 229.0],
  ["M9", 367.5, 221.0],
  ["M9", 367.5, 225.0],
  ["M9", 367.5, 229.0],
  ["M9", 477.5, 221.0],
  ["M9", 477.5, 225.0],
  ["M9", 477.5, 229.0],
  ["M9", 467.5, 221.0],
  ["M9", 467.5, 225.0],
  ["M9", 467.5, 229.0],
  ["M9", 27.5, 271.0],
  ["M9", 27.5, 275.0],
  ["M9", 27.5, 279.0],
  ["M9", 17.5, 271.0],
  ["M9", 17.5, 275.0],
  ["M9", 17.5, 279.0],
  ["M9", 127.5, 271.0],
  ["M9", 127.5, 275.0],
  ["M9", 127.5, 279.0],
  ["M9", 117.5, 271.0],
  ["M9", 117.5, 275.0],
  ["M9", 117.5, 279.0],
  ["M9", 227.5, 271.0],
  ["M9", 227.5, 275.0],
  ["M9", 227.5, 279.0],
  ["M9", 217.5, 271.0],
  ["M9", 217.5, 275.0],
  ["M9", 217.5, 279.0],
  ["M9", 327.5, 271.0],
  ["M9", 327.5, 275.0],
  ["M9", 327.5, 279.0],
  ["M9", 317.5, 271.0],
  ["M9", 317.5, 275.0],
  ["M9", 317.5, 279.0],
  ["M9", 427.5, 271.0],
  ["M9", 427.5, 275.0],
  ["M9", 427.5, 279.0],
  ["M9", 417.5, 271.0],
  ["M9", 417.5, 275.0],
  ["M9", 417.5, 279.0],
]
# End of bump feed points
# The key stays in the [power] table above, outside the marked block that the script rewrites.
corner = "SS"
