# bump feed points, written by flow/grid.tcl into build/q1k/flow/power_sources.toml and copied here by make power-sources
[power.sources]
VDD = [["M9", 33.1, 49.0], ["M9", 27.9, 49.0], ["M9", 22.7, 49.0], ["M9", 33.1, 149.0], ["M9", 27.9, 149.0], ["M9", 22.7, 149.0], ["M9", 83.1, 99.0], ["M9", 77.9, 99.0], ["M9", 72.7, 99.0], ["M9", 83.1, 199.0], ["M9", 77.9, 199.0], ["M9", 72.7, 199.0], ["M9", 133.1, 49.0], ["M9", 127.9, 49.0], ["M9", 122.7, 49.0], ["M9", 133.1, 149.0], ["M9", 127.9, 149.0], ["M9", 122.7, 149.0], ["M9", 183.1, 99.0], ["M9", 177.9, 99.0], ["M9", 172.7, 99.0], ["M9", 183.1, 199.0], ["M9", 177.9, 199.0], ["M9", 172.7, 199.0], ["M9", 233.1, 49.0], ["M9", 227.9, 49.0], ["M9", 222.7, 49.0], ["M9", 233.1, 149.0], ["M9", 227.9, 149.0], ["M9", 222.7, 149.0], ["M9", 283.1, 99.0], ["M9", 277.9, 99.0], ["M9", 272.7, 99.0], ["M9", 283.1, 199.0], ["M9", 277.9, 199.0], ["M9", 272.7, 199.0], ["M9", 333.1, 49.0], ["M9", 327.9, 49.0], ["M9", 322.7, 49.0], ["M9", 333.1, 149.0], ["M9", 327.9, 149.0], ["M9", 322.7, 149.0]]
VSS = [["M9", 35.7, 99.0], ["M9", 30.5, 99.0], ["M9", 25.3, 99.0], ["M9", 35.7, 199.0], ["M9", 30.5, 199.0], ["M9", 25.3, 199.0], ["M9", 85.7, 49.0], ["M9", 80.5, 49.0], ["M9", 75.3, 49.0], ["M9", 85.7, 149.0], ["M9", 80.5, 149.0], ["M9", 75.3, 149.0], ["M9", 135.7, 99.0], ["M9", 130.5, 99.0], ["M9", 125.3, 99.0], ["M9", 135.7, 199.0], ["M9", 130.5, 199.0], ["M9", 125.3, 199.0], ["M9", 185.7, 49.0], ["M9", 180.5, 49.0], ["M9", 175.3, 49.0], ["M9", 185.7, 149.0], ["M9", 180.5, 149.0], ["M9", 175.3, 149.0], ["M9", 235.7, 99.0], ["M9", 230.5, 99.0], ["M9", 225.3, 99.0], ["M9", 235.7, 199.0], ["M9", 230.5, 199.0], ["M9", 225.3, 199.0], ["M9", 285.7, 49.0], ["M9", 280.5, 49.0], ["M9", 275.3, 49.0], ["M9", 285.7, 149.0], ["M9", 280.5, 149.0], ["M9", 275.3, 149.0], ["M9", 335.7, 99.0], ["M9", 330.5, 99.0], ["M9", 325.3, 99.0]]
