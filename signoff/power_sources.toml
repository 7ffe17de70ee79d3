# Feed points of the supply bumps on the M9 straps under each pad, written by flow/supplies.tcl into
# the flow's results (power_sources.toml) and copied here for the frozen outline; CI compares the two.
[power.sources]
VDD = [["M9", 37.261, 24.360], ["M9", 33.261, 24.360], ["M9", 29.261, 24.360], ["M9", 25.261, 24.360], ["M9", 21.261, 24.360], ["M9", 37.261, 74.360], ["M9", 33.261, 74.360], ["M9", 29.261, 74.360], ["M9", 25.261, 74.360], ["M9", 21.261, 74.360], ["M9", 33.261, 124.360], ["M9", 29.261, 124.360], ["M9", 25.261, 124.360], ["M9", 21.261, 124.360], ["M9", 33.261, 174.360], ["M9", 29.261, 174.360], ["M9", 25.261, 174.360], ["M9", 21.261, 174.360], ["M9", 87.261, 24.360], ["M9", 83.261, 24.360], ["M9", 79.261, 24.360], ["M9", 75.261, 24.360], ["M9", 71.261, 24.360], ["M9", 87.261, 74.360], ["M9", 83.261, 74.360], ["M9", 79.261, 74.360], ["M9", 75.261, 74.360], ["M9", 71.261, 74.360], ["M9", 137.261, 24.360], ["M9", 133.261, 24.360], ["M9", 129.261, 24.360], ["M9", 125.261, 24.360], ["M9", 121.261, 24.360], ["M9", 137.261, 74.360], ["M9", 133.261, 74.360], ["M9", 129.261, 74.360], ["M9", 125.261, 74.360], ["M9", 121.261, 74.360], ["M9", 187.261, 24.360], ["M9", 183.261, 24.360], ["M9", 179.261, 24.360], ["M9", 175.261, 24.360], ["M9", 171.261, 24.360], ["M9", 187.261, 74.360], ["M9", 183.261, 74.360], ["M9", 179.261, 74.360], ["M9", 175.261, 74.360], ["M9", 171.261, 74.360], ["M9", 237.261, 24.360], ["M9", 233.261, 24.360], ["M9", 229.261, 24.360], ["M9", 225.261, 24.360], ["M9", 221.261, 24.360], ["M9", 237.261, 74.360], ["M9", 233.261, 74.360], ["M9", 229.261, 74.360], ["M9", 225.261, 74.360], ["M9", 221.261, 74.360], ["M9", 287.261, 24.360], ["M9", 283.261, 24.360], ["M9", 279.261, 24.360], ["M9", 275.261, 24.360], ["M9", 271.261, 24.360], ["M9", 287.261, 74.360], ["M9", 283.261, 74.360], ["M9", 279.261, 74.360], ["M9", 275.261, 74.360], ["M9", 271.261, 74.360], ["M9", 287.261, 124.360], ["M9", 283.261, 124.360], ["M9", 279.261, 124.360], ["M9", 275.261, 124.360], ["M9", 271.261, 124.360], ["M9", 287.261, 174.360], ["M9", 283.261, 174.360], ["M9", 279.261, 174.360], ["M9", 275.261, 174.360], ["M9", 271.261, 174.360]]
VDD_SW = [["M9", 87.261, 124.360], ["M9", 83.261, 124.360], ["M9", 79.261, 124.360], ["M9", 75.261, 124.360], ["M9", 71.261, 124.360], ["M9", 87.261, 174.360], ["M9", 83.261, 174.360], ["M9", 79.261, 174.360], ["M9", 75.261, 174.360], ["M9", 71.261, 174.360], ["M9", 137.261, 124.360], ["M9", 133.261, 124.360], ["M9", 129.261, 124.360], ["M9", 125.261, 124.360], ["M9", 121.261, 124.360], ["M9", 137.261, 174.360], ["M9", 133.261, 174.360], ["M9", 129.261, 174.360], ["M9", 125.261, 174.360], ["M9", 121.261, 174.360], ["M9", 187.261, 124.360], ["M9", 183.261, 124.360], ["M9", 179.261, 124.360], ["M9", 175.261, 124.360], ["M9", 171.261, 124.360], ["M9", 187.261, 174.360], ["M9", 183.261, 174.360], ["M9", 179.261, 174.360], ["M9", 175.261, 174.360], ["M9", 171.261, 174.360], ["M9", 237.261, 124.360], ["M9", 233.261, 124.360], ["M9", 229.261, 124.360], ["M9", 225.261, 124.360], ["M9", 221.261, 124.360], ["M9", 237.261, 174.360], ["M9", 233.261, 174.360], ["M9", 229.261, 174.360], ["M9", 225.261, 174.360], ["M9", 221.261, 174.360]]
VSS = [["M9", 62.261, 49.360], ["M9", 58.261, 49.360], ["M9", 54.261, 49.360], ["M9", 50.261, 49.360], ["M9", 46.261, 49.360], ["M9", 62.261, 99.360], ["M9", 58.261, 99.360], ["M9", 54.261, 99.360], ["M9", 50.261, 99.360], ["M9", 46.261, 99.360], ["M9", 62.261, 149.360], ["M9", 58.261, 149.360], ["M9", 54.261, 149.360], ["M9", 50.261, 149.360], ["M9", 46.261, 149.360], ["M9", 112.261, 49.360], ["M9", 108.261, 49.360], ["M9", 104.261, 49.360], ["M9", 100.261, 49.360], ["M9", 96.261, 49.360], ["M9", 112.261, 99.360], ["M9", 108.261, 99.360], ["M9", 104.261, 99.360], ["M9", 100.261, 99.360], ["M9", 96.261, 99.360], ["M9", 112.261, 149.360], ["M9", 108.261, 149.360], ["M9", 104.261, 149.360], ["M9", 100.261, 149.360], ["M9", 96.261, 149.360], ["M9", 162.261, 49.360], ["M9", 158.261, 49.360], ["M9", 154.261, 49.360], ["M9", 150.261, 49.360], ["M9", 146.261, 49.360], ["M9", 162.261, 99.360], ["M9", 158.261, 99.360], ["M9", 154.261, 99.360], ["M9", 150.261, 99.360], ["M9", 146.261, 99.360], ["M9", 162.261, 149.360], ["M9", 158.261, 149.360], ["M9", 154.261, 149.360], ["M9", 150.261, 149.360], ["M9", 146.261, 149.360], ["M9", 212.261, 49.360], ["M9", 208.261, 49.360], ["M9", 204.261, 49.360], ["M9", 200.261, 49.360], ["M9", 196.261, 49.360], ["M9", 212.261, 99.360], ["M9", 208.261, 99.360], ["M9", 204.261, 99.360], ["M9", 200.261, 99.360], ["M9", 196.261, 99.360], ["M9", 212.261, 149.360], ["M9", 208.261, 149.360], ["M9", 204.261, 149.360], ["M9", 200.261, 149.360], ["M9", 196.261, 149.360], ["M9", 262.261, 49.360], ["M9", 258.261, 49.360], ["M9", 254.261, 49.360], ["M9", 250.261, 49.360], ["M9", 246.261, 49.360], ["M9", 262.261, 99.360], ["M9", 258.261, 99.360], ["M9", 254.261, 99.360], ["M9", 250.261, 99.360], ["M9", 246.261, 99.360], ["M9", 262.261, 149.360], ["M9", 258.261, 149.360], ["M9", 254.261, 149.360], ["M9", 250.261, 149.360], ["M9", 246.261, 149.360]]
