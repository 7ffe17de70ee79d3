# Feed points of the supply bumps on the M9 straps under each pad, written by flow/supplies.tcl into
# the flow's results (power_sources.toml) and copied here for the frozen outline; CI compares the two.
[power.sources]
VDD = [["M9", 34.261, 24.360], ["M9", 29.261, 24.360], ["M9", 24.261, 24.360], ["M9", 34.261, 74.360], ["M9", 29.261, 74.360], ["M9", 24.261, 74.360], ["M9", 34.261, 124.360], ["M9", 29.261, 124.360], ["M9", 24.261, 124.360], ["M9", 34.261, 174.360], ["M9", 29.261, 174.360], ["M9", 24.261, 174.360], ["M9", 84.261, 24.360], ["M9", 79.261, 24.360], ["M9", 74.261, 24.360], ["M9", 84.261, 74.360], ["M9", 79.261, 74.360], ["M9", 74.261, 74.360], ["M9", 134.261, 24.360], ["M9", 129.261, 24.360], ["M9", 124.261, 24.360], ["M9", 134.261, 74.360], ["M9", 129.261, 74.360], ["M9", 124.261, 74.360], ["M9", 184.261, 24.360], ["M9", 179.261, 24.360], ["M9", 174.261, 24.360], ["M9", 184.261, 74.360], ["M9", 179.261, 74.360], ["M9", 174.261, 74.360], ["M9", 234.261, 24.360], ["M9", 229.261, 24.360], ["M9", 224.261, 24.360], ["M9", 234.261, 74.360], ["M9", 229.261, 74.360], ["M9", 224.261, 74.360], ["M9", 284.261, 24.360], ["M9", 279.261, 24.360], ["M9", 274.261, 24.360], ["M9", 284.261, 74.360], ["M9", 279.261, 74.360], ["M9", 274.261, 74.360], ["M9", 284.261, 124.360], ["M9", 279.261, 124.360], ["M9", 274.261, 124.360], ["M9", 284.261, 174.360], ["M9", 279.261, 174.360], ["M9", 274.261, 174.360]]
VDD_SW = [["M9", 84.261, 124.360], ["M9", 79.261, 124.360], ["M9", 74.261, 124.360], ["M9", 84.261, 174.360], ["M9", 79.261, 174.360], ["M9", 74.261, 174.360], ["M9", 134.261, 124.360], ["M9", 129.261, 124.360], ["M9", 124.261, 124.360], ["M9", 134.261, 174.360], ["M9", 129.261, 174.360], ["M9", 124.261, 174.360], ["M9", 184.261, 124.360], ["M9", 179.261, 124.360], ["M9", 174.261, 124.360], ["M9", 184.261, 174.360], ["M9", 179.261, 174.360], ["M9", 174.261, 174.360], ["M9", 234.261, 124.360], ["M9", 229.261, 124.360], ["M9", 224.261, 124.360], ["M9", 234.261, 174.360], ["M9", 229.261, 174.360], ["M9", 224.261, 174.360]]
VSS = [["M9", 59.261, 49.360], ["M9", 54.261, 49.360], ["M9", 49.261, 49.360], ["M9", 59.261, 99.360], ["M9", 54.261, 99.360], ["M9", 49.261, 99.360], ["M9", 59.261, 149.360], ["M9", 54.261, 149.360], ["M9", 49.261, 149.360], ["M9", 109.261, 49.360], ["M9", 104.261, 49.360], ["M9", 99.261, 49.360], ["M9", 109.261, 99.360], ["M9", 104.261, 99.360], ["M9", 99.261, 99.360], ["M9", 109.261, 149.360], ["M9", 104.261, 149.360], ["M9", 99.261, 149.360], ["M9", 159.261, 49.360], ["M9", 154.261, 49.360], ["M9", 149.261, 49.360], ["M9", 159.261, 99.360], ["M9", 154.261, 99.360], ["M9", 149.261, 99.360], ["M9", 159.261, 149.360], ["M9", 154.261, 149.360], ["M9", 149.261, 149.360], ["M9", 209.261, 49.360], ["M9", 204.261, 49.360], ["M9", 199.261, 49.360], ["M9", 209.261, 99.360], ["M9", 204.261, 99.360], ["M9", 199.261, 99.360], ["M9", 209.261, 149.360], ["M9", 204.261, 149.360], ["M9", 199.261, 149.360], ["M9", 259.261, 49.360], ["M9", 254.261, 49.360], ["M9", 249.261, 49.360], ["M9", 259.261, 99.360], ["M9", 254.261, 99.360], ["M9", 249.261, 99.360], ["M9", 259.261, 149.360], ["M9", 254.261, 149.360], ["M9", 249.261, 149.360]]
