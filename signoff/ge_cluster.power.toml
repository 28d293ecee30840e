# Bump feed points on the cluster's M9 straps, written by flow/ge_cluster/grid.tcl
[power]
sources.VDD = [["M9", 27.088, 9.920], ["M9", 27.088, 13.120], ["M9", 27.088, 16.320], ["M9", 27.088, 19.520], ["M9", 27.088, 22.720], ["M9", 37.088, 9.920], ["M9", 37.088, 13.120], ["M9", 37.088, 16.320], ["M9", 37.088, 19.520], ["M9", 37.088, 22.720], ["M9", 27.088, 109.920], ["M9", 27.088, 113.120], ["M9", 27.088, 116.320], ["M9", 27.088, 119.520], ["M9", 27.088, 122.720], ["M9", 37.088, 109.920], ["M9", 37.088, 113.120], ["M9", 37.088, 116.320], ["M9", 37.088, 119.520], ["M9", 37.088, 122.720], ["M9", 27.088, 209.920], ["M9", 27.088, 213.120], ["M9", 27.088, 216.320], ["M9", 27.088, 219.520], ["M9", 27.088, 222.720], ["M9", 37.088, 209.920], ["M9", 37.088, 213.120], ["M9", 37.088, 216.320], ["M9", 37.088, 219.520], ["M9", 37.088, 222.720], ["M9", 27.088, 309.920], ["M9", 27.088, 313.120], ["M9", 27.088, 316.320], ["M9", 27.088, 319.520], ["M9", 27.088, 322.720], ["M9", 37.088, 309.920], ["M9", 37.088, 313.120], ["M9", 37.088, 316.320], ["M9", 37.088, 319.520], ["M9", 37.088, 322.720], ["M9", 77.088, 59.920], ["M9", 77.088, 63.120], ["M9", 77.088, 66.320], ["M9", 77.088, 69.520], ["M9", 77.088, 72.720], ["M9", 87.088, 59.920], ["M9", 87.088, 63.120], ["M9", 87.088, 66.320], ["M9", 87.088, 69.520], ["M9", 87.088, 72.720], ["M9", 77.088, 159.920], ["M9", 77.088, 163.120], ["M9", 77.088, 166.320], ["M9", 77.088, 169.520], ["M9", 77.088, 172.720], ["M9", 87.088, 159.920], ["M9", 87.088, 163.120], ["M9", 87.088, 166.320], ["M9", 87.088, 169.520], ["M9", 87.088, 172.720], ["M9", 77.088, 259.920], ["M9", 77.088, 263.120], ["M9", 77.088, 266.320], ["M9", 77.088, 269.520], ["M9", 77.088, 272.720], ["M9", 87.088, 259.920], ["M9", 87.088, 263.120], ["M9", 87.088, 266.320], ["M9", 87.088, 269.520], ["M9", 87.088, 272.720], ["M9", 127.088, 9.920], ["M9", 127.088, 13.120], ["M9", 127.088, 16.320], ["M9", 127.088, 19.520], ["M9", 127.088, 22.720], ["M9", 137.088, 9.920], ["M9", 137.088, 13.120], ["M9", 137.088, 16.320], ["M9", 137.088, 19.520], ["M9", 137.088, 22.720], ["M9", 127.088, 109.920], ["M9", 127.088, 113.120], ["M9", 127.088, 116.320], ["M9", 127.088, 119.520], ["M9", 127.088, 122.720], ["M9", 137.088, 109.920], ["M9", 137.088, 113.120], ["M9", 137.088, 116.320], ["M9", 137.088, 119.520], ["M9", 137.088, 122.720], ["M9", 127.088, 209.920], ["M9", 127.088, 213.120], ["M9", 127.088, 216.320], ["M9", 127.088, 219.520], ["M9", 127.088, 222.720], ["M9", 137.088, 209.920], ["M9", 137.088, 213.120], ["M9", 137.088, 216.320], ["M9", 137.088, 219.520], ["M9", 137.088, 222.720], ["M9", 127.088, 309.920], ["M9", 127.088, 313.120], ["M9", 127.088, 316.320], ["M9", 127.088, 319.520], ["M9", 127.088, 322.720], ["M9", 137.088, 309.920], ["M9", 137.088, 313.120], ["M9", 137.088, 316.320], ["M9", 137.088, 319.520], ["M9", 137.088, 322.720], ["M9", 177.088, 59.920], ["M9", 177.088, 63.120], ["M9", 177.088, 66.320], ["M9", 177.088, 69.520], ["M9", 177.088, 72.720], ["M9", 187.088, 59.920], ["M9", 187.088, 63.120], ["M9", 187.088, 66.320], ["M9", 187.088, 69.520], ["M9", 187.088, 72.720], ["M9", 177.088, 159.920], ["M9", 177.088, 163.120], ["M9", 177.088, 166.320], ["M9", 177.088, 169.520], ["M9", 177.088, 172.720], ["M9", 187.088, 159.920], ["M9", 187.088, 163.120], ["M9", 187.088, 166.320], ["M9", 187.088, 169.520], ["M9", 187.088, 172.720], ["M9", 177.088, 259.920], ["M9", 177.088, 263.120], ["M9", 177.088, 266.320], ["M9", 177.088, 269.520], ["M9", 177.088, 272.720], ["M9", 187.088, 259.920], ["M9", 187.088, 263.120], ["M9", 187.088, 266.320], ["M9", 187.088, 269.520], ["M9", 187.088, 272.720], ["M9", 227.088, 9.920], ["M9", 227.088, 13.120], ["M9", 227.088, 16.320], ["M9", 227.088, 19.520], ["M9", 227.088, 22.720], ["M9", 237.088, 9.920], ["M9", 237.088, 13.120], ["M9", 237.088, 16.320], ["M9", 237.088, 19.520], ["M9", 237.088, 22.720], ["M9", 227.088, 109.920], ["M9", 227.088, 113.120], ["M9", 227.088, 116.320], ["M9", 227.088, 119.520], ["M9", 227.088, 122.720], ["M9", 237.088, 109.920], ["M9", 237.088, 113.120], ["M9", 237.088, 116.320], ["M9", 237.088, 119.520], ["M9", 237.088, 122.720], ["M9", 227.088, 209.920], ["M9", 227.088, 213.120], ["M9", 227.088, 216.320], ["M9", 227.088, 219.520], ["M9", 227.088, 222.720], ["M9", 237.088, 209.920], ["M9", 237.088, 213.120], ["M9", 237.088, 216.320], ["M9", 237.088, 219.520], ["M9", 237.088, 222.720], ["M9", 227.088, 309.920], ["M9", 227.088, 313.120], ["M9", 227.088, 316.320], ["M9", 227.088, 319.520], ["M9", 227.088, 322.720], ["M9", 237.088, 309.920], ["M9", 237.088, 313.120], ["M9", 237.088, 316.320], ["M9", 237.088, 319.520], ["M9", 237.088, 322.720], ["M9", 277.088, 59.920], ["M9", 277.088, 63.120], ["M9", 277.088, 66.320], ["M9", 277.088, 69.520], ["M9", 277.088, 72.720], ["M9", 287.088, 59.920], ["M9", 287.088, 63.120], ["M9", 287.088, 66.320], ["M9", 287.088, 69.520], ["M9", 287.088, 72.720], ["M9", 277.088, 159.920], ["M9", 277.088, 163.120], ["M9", 277.088, 166.320], ["M9", 277.088, 169.520], ["M9", 277.088, 172.720], ["M9", 287.088, 159.920], ["M9", 287.088, 163.120], ["M9", 287.088, 166.320], ["M9", 287.088, 169.520], ["M9", 287.088, 172.720], ["M9", 277.088, 259.920], ["M9", 277.088, 263.120], ["M9", 277.088, 266.320], ["M9", 277.088, 269.520], ["M9", 277.088, 272.720], ["M9", 287.088, 259.920], ["M9", 287.088, 263.120], ["M9", 287.088, 266.320], ["M9", 287.088, 269.520], ["M9", 287.088, 272.720], ["M9", 327.088, 9.920], ["M9", 327.088, 13.120], ["M9", 327.088, 16.320], ["M9", 327.088, 19.520], ["M9", 327.088, 22.720], ["M9", 337.088, 9.920], ["M9", 337.088, 13.120], ["M9", 337.088, 16.320], ["M9", 337.088, 19.520], ["M9", 337.088, 22.720], ["M9", 327.088, 109.920], ["M9", 327.088, 113.120], ["M9", 327.088, 116.320], ["M9", 327.088, 119.520], ["M9", 327.088, 122.720], ["M9", 337.088, 109.920], ["M9", 337.088, 113.120], ["M9", 337.088, 116.320], ["M9", 337.088, 119.520], ["M9", 337.088, 122.720], ["M9", 327.088, 209.920], ["M9", 327.088, 213.120], ["M9", 327.088, 216.320], ["M9", 327.088, 219.520], ["M9", 327.088, 222.720], ["M9", 337.088, 209.920], ["M9", 337.088, 213.120], ["M9", 337.088, 216.320], ["M9", 337.088, 219.520], ["M9", 337.088, 222.720], ["M9", 327.088, 309.920], ["M9", 327.088, 313.120], ["M9", 327.088, 316.320], ["M9", 327.088, 319.520], ["M9", 327.088, 322.720], ["M9", 337.088, 309.920], ["M9", 337.088, 313.120], ["M9", 337.088, 316.320], ["M9", 337.088, 319.520], ["M9", 337.088, 322.720], ["M9", 377.088, 59.920], ["M9", 377.088, 63.120], ["M9", 377.088, 66.320], ["M9", 377.088, 69.520], ["M9", 377.088, 72.720], ["M9", 387.088, 59.920], ["M9", 387.088, 63.120], ["M9", 387.088, 66.320], ["M9", 387.088, 69.520], ["M9", 387.088, 72.720], ["M9", 377.088, 159.920], ["M9", 377.088, 163.120], ["M9", 377.088, 166.320], ["M9", 377.088, 169.520], ["M9", 377.088, 172.720], ["M9", 387.088, 159.920], ["M9", 387.088, 163.120], ["M9", 387.088, 166.320], ["M9", 387.088, 169.520], ["M9", 387.088, 172.720], ["M9", 377.088, 259.920], ["M9", 377.088, 263.120], ["M9", 377.088, 266.320], ["M9", 377.088, 269.520], ["M9", 377.088, 272.720], ["M9", 387.088, 259.920], ["M9", 387.088, 263.120], ["M9", 387.088, 266.320], ["M9", 387.088, 269.520], ["M9", 387.088, 272.720], ["M9", 427.088, 9.920], ["M9", 427.088, 13.120], ["M9", 427.088, 16.320], ["M9", 427.088, 19.520], ["M9", 427.088, 22.720], ["M9", 437.088, 9.920], ["M9", 437.088, 13.120], ["M9", 437.088, 16.320], ["M9", 437.088, 19.520], ["M9", 437.088, 22.720], ["M9", 427.088, 109.920], ["M9", 427.088, 113.120], ["M9", 427.088, 116.320], ["M9", 427.088, 119.520], ["M9", 427.088, 122.720], ["M9", 437.088, 109.920], ["M9", 437.088, 113.120], ["M9", 437.088, 116.320], ["M9", 437.088, 119.520], ["M9", 437.088, 122.720], ["M9", 427.088, 209.920], ["M9", 427.088, 213.120], ["M9", 427.088, 216.320], ["M9", 427.088, 219.520], ["M9", 427.088, 222.720], ["M9", 437.088, 209.920], ["M9", 437.088, 213.120], ["M9", 437.088, 216.320], ["M9", 437.088, 219.520], ["M9", 437.088, 222.720], ["M9", 427.088, 309.920], ["M9", 427.088, 313.120], ["M9", 427.088, 316.320], ["M9", 427.088, 319.520], ["M9", 427.088, 322.720], ["M9", 437.088, 309.920], ["M9", 437.088, 313.120], ["M9", 437.088, 316.320], ["M9", 437.088, 319.520], ["M9", 437.088, 322.720], ["M9", 477.088, 59.920], ["M9", 477.088, 63.120], ["M9", 477.088, 66.320], ["M9", 477.088, 69.520], ["M9", 477.088, 72.720], ["M9", 487.088, 59.920], ["M9", 487.088, 63.120], ["M9", 487.088, 66.320], ["M9", 487.088, 69.520], ["M9", 487.088, 72.720], ["M9", 477.088, 159.920], ["M9", 477.088, 163.120], ["M9", 477.088, 166.320], ["M9", 477.088, 169.520], ["M9", 477.088, 172.720], ["M9", 487.088, 159.920], ["M9", 487.088, 163.120], ["M9", 487.088, 166.320], ["M9", 487.088, 169.520], ["M9", 487.088, 172.720], ["M9", 477.088, 259.920], ["M9", 477.088, 263.120], ["M9", 477.088, 266.320], ["M9", 477.088, 269.520], ["M9", 477.088, 272.720], ["M9", 487.088, 259.920], ["M9", 487.088, 263.120], ["M9", 487.088, 266.320], ["M9", 487.088, 269.520], ["M9", 487.088, 272.720], ["M9", 527.088, 9.920], ["M9", 527.088, 13.120], ["M9", 527.088, 16.320], ["M9", 527.088, 19.520], ["M9", 527.088, 22.720], ["M9", 537.088, 9.920], ["M9", 537.088, 13.120], ["M9", 537.088, 16.320], ["M9", 537.088, 19.520], ["M9", 537.088, 22.720], ["M9", 527.088, 109.920], ["M9", 527.088, 113.120], ["M9", 527.088, 116.320], ["M9", 527.088, 119.520], ["M9", 527.088, 122.720], ["M9", 537.088, 109.920], ["M9", 537.088, 113.120], ["M9", 537.088, 116.320], ["M9", 537.088, 119.520], ["M9", 537.088, 122.720], ["M9", 527.088, 209.920], ["M9", 527.088, 213.120], ["M9", 527.088, 216.320], ["M9", 527.088, 219.520], ["M9", 527.088, 222.720], ["M9", 537.088, 209.920], ["M9", 537.088, 213.120], ["M9", 537.088, 216.320], ["M9", 537.088, 219.520], ["M9", 537.088, 222.720], ["M9", 527.088, 309.920], ["M9", 527.088, 313.120], ["M9", 527.088, 316.320], ["M9", 527.088, 319.520], ["M9", 527.088, 322.720], ["M9", 537.088, 309.920], ["M9", 537.088, 313.120], ["M9", 537.088, 316.320], ["M9", 537.088, 319.520], ["M9", 537.088, 322.720], ["M9", 577.088, 59.920], ["M9", 577.088, 63.120], ["M9", 577.088, 66.320], ["M9", 577.088, 69.520], ["M9", 577.088, 72.720], ["M9", 587.088, 59.920], ["M9", 587.088, 63.120], ["M9", 587.088, 66.320], ["M9", 587.088, 69.520], ["M9", 587.088, 72.720], ["M9", 577.088, 159.920], ["M9", 577.088, 163.120], ["M9", 577.088, 166.320], ["M9", 577.088, 169.520], ["M9", 577.088, 172.720], ["M9", 587.088, 159.920], ["M9", 587.088, 163.120], ["M9", 587.088, 166.320], ["M9", 587.088, 169.520], ["M9", 587.088, 172.720], ["M9", 577.088, 259.920], ["M9", 577.088, 263.120], ["M9", 577.088, 266.320], ["M9", 577.088, 269.520], ["M9", 577.088, 272.720], ["M9", 587.088, 259.920], ["M9", 587.088, 263.120], ["M9", 587.088, 266.320], ["M9", 587.088, 269.520], ["M9", 587.088, 272.720], ["M9", 627.088, 9.920], ["M9", 627.088, 13.120], ["M9", 627.088, 16.320], ["M9", 627.088, 19.520], ["M9", 627.088, 22.720], ["M9", 637.088, 9.920], ["M9", 637.088, 13.120], ["M9", 637.088, 16.320], ["M9", 637.088, 19.520], ["M9", 637.088, 22.720], ["M9", 627.088, 109.920], ["M9", 627.088, 113.120], ["M9", 627.088, 116.320], ["M9", 627.088, 119.520], ["M9", 627.088, 122.720], ["M9", 637.088, 109.920], ["M9", 637.088, 113.120], ["M9", 637.088, 116.320], ["M9", 637.088, 119.520], ["M9", 637.088, 122.720], ["M9", 627.088, 209.920], ["M9", 627.088, 213.120], ["M9", 627.088, 216.320], ["M9", 627.088, 219.520], ["M9", 627.088, 222.720], ["M9", 637.088, 209.920], ["M9", 637.088, 213.120], ["M9", 637.088, 216.320], ["M9", 637.088, 219.520], ["M9", 637.088, 222.720], ["M9", 627.088, 309.920], ["M9", 627.088, 313.120], ["M9", 627.088, 316.320], ["M9", 627.088, 319.520], ["M9", 627.088, 322.720], ["M9", 637.088, 309.920], ["M9", 637.088, 313.120], ["M9", 637.088, 316.320], ["M9", 637.088, 319.520], ["M9", 637.088, 322.720], ["M9", 677.088, 59.920], ["M9", 677.088, 63.120], ["M9", 677.088, 66.320], ["M9", 677.088, 69.520], ["M9", 677.088, 72.720], ["M9", 687.088, 59.920], ["M9", 687.088, 63.120], ["M9", 687.088, 66.320], ["M9", 687.088, 69.520], ["M9", 687.088, 72.720], ["M9", 677.088, 159.920], ["M9", 677.088, 163.120], ["M9", 677.088, 166.320], ["M9", 677.088, 169.520], ["M9", 677.088, 172.720], ["M9", 687.088, 159.920], ["M9", 687.088, 163.120], ["M9", 687.088, 166.320], ["M9", 687.088, 169.520], ["M9", 687.088, 172.720], ["M9", 677.088, 259.920], ["M9", 677.088, 263.120], ["M9", 677.088, 266.320], ["M9", 677.088, 269.520], ["M9", 677.088, 272.720], ["M9", 687.088, 259.920], ["M9", 687.088, 263.120], ["M9", 687.088, 266.320], ["M9", 687.088, 269.520], ["M9", 687.088, 272.720]]
sources.VSS = [["M9", 22.688, 59.920], ["M9", 22.688, 63.120], ["M9", 22.688, 66.320], ["M9", 22.688, 69.520], ["M9", 22.688, 72.720], ["M9", 32.688, 59.920], ["M9", 32.688, 63.120], ["M9", 32.688, 66.320], ["M9", 32.688, 69.520], ["M9", 32.688, 72.720], ["M9", 22.688, 159.920], ["M9", 22.688, 163.120], ["M9", 22.688, 166.320], ["M9", 22.688, 169.520], ["M9", 22.688, 172.720], ["M9", 32.688, 159.920], ["M9", 32.688, 163.120], ["M9", 32.688, 166.320], ["M9", 32.688, 169.520], ["M9", 32.688, 172.720], ["M9", 22.688, 259.920], ["M9", 22.688, 263.120], ["M9", 22.688, 266.320], ["M9", 22.688, 269.520], ["M9", 22.688, 272.720], ["M9", 32.688, 259.920], ["M9", 32.688, 263.120], ["M9", 32.688, 266.320], ["M9", 32.688, 269.520], ["M9", 32.688, 272.720], ["M9", 72.688, 9.920], ["M9", 72.688, 13.120], ["M9", 72.688, 16.320], ["M9", 72.688, 19.520], ["M9", 72.688, 22.720], ["M9", 82.688, 9.920], ["M9", 82.688, 13.120], ["M9", 82.688, 16.320], ["M9", 82.688, 19.520], ["M9", 82.688, 22.720], ["M9", 72.688, 109.920], ["M9", 72.688, 113.120], ["M9", 72.688, 116.320], ["M9", 72.688, 119.520], ["M9", 72.688, 122.720], ["M9", 82.688, 109.920], ["M9", 82.688, 113.120], ["M9", 82.688, 116.320], ["M9", 82.688, 119.520], ["M9", 82.688, 122.720], ["M9", 72.688, 209.920], ["M9", 72.688, 213.120], ["M9", 72.688, 216.320], ["M9", 72.688, 219.520], ["M9", 72.688, 222.720], ["M9", 82.688, 209.920], ["M9", 82.688, 213.120], ["M9", 82.688, 216.320], ["M9", 82.688, 219.520], ["M9", 82.688, 222.720], ["M9", 72.688, 309.920], ["M9", 72.688, 313.120], ["M9", 72.688, 316.320], ["M9", 72.688, 319.520], ["M9", 72.688, 322.720], ["M9", 82.688, 309.920], ["M9", 82.688, 313.120], ["M9", 82.688, 316.320], ["M9", 82.688, 319.520], ["M9", 82.688, 322.720], ["M9", 122.688, 59.920], ["M9", 122.688, 63.120], ["M9", 122.688, 66.320], ["M9", 122.688, 69.520], ["M9", 122.688, 72.720], ["M9", 132.688, 59.920], ["M9", 132.688, 63.120], ["M9", 132.688, 66.320], ["M9", 132.688, 69.520], ["M9", 132.688, 72.720], ["M9", 122.688, 159.920], ["M9", 122.688, 163.120], ["M9", 122.688, 166.320], ["M9", 122.688, 169.520], ["M9", 122.688, 172.720], ["M9", 132.688, 159.920], ["M9", 132.688, 163.120], ["M9", 132.688, 166.320], ["M9", 132.688, 169.520], ["M9", 132.688, 172.720], ["M9", 122.688, 259.920], ["M9", 122.688, 263.120], ["M9", 122.688, 266.320], ["M9", 122.688, 269.520], ["M9", 122.688, 272.720], ["M9", 132.688, 259.920], ["M9", 132.688, 263.120], ["M9", 132.688, 266.320], ["M9", 132.688, 269.520], ["M9", 132.688, 272.720], ["M9", 172.688, 9.920], ["M9", 172.688, 13.120], ["M9", 172.688, 16.320], ["M9", 172.688, 19.520], ["M9", 172.688, 22.720], ["M9", 182.688, 9.920], ["M9", 182.688, 13.120], ["M9", 182.688, 16.320], ["M9", 182.688, 19.520], ["M9", 182.688, 22.720], ["M9", 172.688, 109.920], ["M9", 172.688, 113.120], ["M9", 172.688, 116.320], ["M9", 172.688, 119.520], ["M9", 172.688, 122.720], ["M9", 182.688, 109.920], ["M9", 182.688, 113.120], ["M9", 182.688, 116.320], ["M9", 182.688, 119.520], ["M9", 182.688, 122.720], ["M9", 172.688, 209.920], ["M9", 172.688, 213.120], ["M9", 172.688, 216.320], ["M9", 172.688, 219.520], ["M9", 172.688, 222.720], ["M9", 182.688, 209.920], ["M9", 182.688, 213.120], ["M9", 182.688, 216.320], ["M9", 182.688, 219.520], ["M9", 182.688, 222.720], ["M9", 172.688, 309.920], ["M9", 172.688, 313.120], ["M9", 172.688, 316.320], ["M9", 172.688, 319.520], ["M9", 172.688, 322.720], ["M9", 182.688, 309.920], ["M9", 182.688, 313.120], ["M9", 182.688, 316.320], ["M9", 182.688, 319.520], ["M9", 182.688, 322.720], ["M9", 222.688, 59.920], ["M9", 222.688, 63.120], ["M9", 222.688, 66.320], ["M9", 222.688, 69.520], ["M9", 222.688, 72.720], ["M9", 232.688, 59.920], ["M9", 232.688, 63.120], ["M9", 232.688, 66.320], ["M9", 232.688, 69.520], ["M9", 232.688, 72.720], ["M9", 222.688, 159.920], ["M9", 222.688, 163.120], ["M9", 222.688, 166.320], ["M9", 222.688, 169.520], ["M9", 222.688, 172.720], ["M9", 232.688, 159.920], ["M9", 232.688, 163.120], ["M9", 232.688, 166.320], ["M9", 232.688, 169.520], ["M9", 232.688, 172.720], ["M9", 222.688, 259.920], ["M9", 222.688, 263.120], ["M9", 222.688, 266.320], ["M9", 222.688, 269.520], ["M9", 222.688, 272.720], ["M9", 232.688, 259.920], ["M9", 232.688, 263.120], ["M9", 232.688, 266.320], ["M9", 232.688, 269.520], ["M9", 232.688, 272.720], ["M9", 272.688, 9.920], ["M9", 272.688, 13.120], ["M9", 272.688, 16.320], ["M9", 272.688, 19.520], ["M9", 272.688, 22.720], ["M9", 282.688, 9.920], ["M9", 282.688, 13.120], ["M9", 282.688, 16.320], ["M9", 282.688, 19.520], ["M9", 282.688, 22.720], ["M9", 272.688, 109.920], ["M9", 272.688, 113.120], ["M9", 272.688, 116.320], ["M9", 272.688, 119.520], ["M9", 272.688, 122.720], ["M9", 282.688, 109.920], ["M9", 282.688, 113.120], ["M9", 282.688, 116.320], ["M9", 282.688, 119.520], ["M9", 282.688, 122.720], ["M9", 272.688, 209.920], ["M9", 272.688, 213.120], ["M9", 272.688, 216.320], ["M9", 272.688, 219.520], ["M9", 272.688, 222.720], ["M9", 282.688, 209.920], ["M9", 282.688, 213.120], ["M9", 282.688, 216.320], ["M9", 282.688, 219.520], ["M9", 282.688, 222.720], ["M9", 272.688, 309.920], ["M9", 272.688, 313.120], ["M9", 272.688, 316.320], ["M9", 272.688, 319.520], ["M9", 272.688, 322.720], ["M9", 282.688, 309.920], ["M9", 282.688, 313.120], ["M9", 282.688, 316.320], ["M9", 282.688, 319.520], ["M9", 282.688, 322.720], ["M9", 322.688, 59.920], ["M9", 322.688, 63.120], ["M9", 322.688, 66.320], ["M9", 322.688, 69.520], ["M9", 322.688, 72.720], ["M9", 332.688, 59.920], ["M9", 332.688, 63.120], ["M9", 332.688, 66.320], ["M9", 332.688, 69.520], ["M9", 332.688, 72.720], ["M9", 322.688, 159.920], ["M9", 322.688, 163.120], ["M9", 322.688, 166.320], ["M9", 322.688, 169.520], ["M9", 322.688, 172.720], ["M9", 332.688, 159.920], ["M9", 332.688, 163.120], ["M9", 332.688, 166.320], ["M9", 332.688, 169.520], ["M9", 332.688, 172.720], ["M9", 322.688, 259.920], ["M9", 322.688, 263.120], ["M9", 322.688, 266.320], ["M9", 322.688, 269.520], ["M9", 322.688, 272.720], ["M9", 332.688, 259.920], ["M9", 332.688, 263.120], ["M9", 332.688, 266.320], ["M9", 332.688, 269.520], ["M9", 332.688, 272.720], ["M9", 372.688, 9.920], ["M9", 372.688, 13.120], ["M9", 372.688, 16.320], ["M9", 372.688, 19.520], ["M9", 372.688, 22.720], ["M9", 382.688, 9.920], ["M9", 382.688, 13.120], ["M9", 382.688, 16.320], ["M9", 382.688, 19.520], ["M9", 382.688, 22.720], ["M9", 372.688, 109.920], ["M9", 372.688, 113.120], ["M9", 372.688, 116.320], ["M9", 372.688, 119.520], ["M9", 372.688, 122.720], ["M9", 382.688, 109.920], ["M9", 382.688, 113.120], ["M9", 382.688, 116.320], ["M9", 382.688, 119.520], ["M9", 382.688, 122.720], ["M9", 372.688, 209.920], ["M9", 372.688, 213.120], ["M9", 372.688, 216.320], ["M9", 372.688, 219.520], ["M9", 372.688, 222.720], ["M9", 382.688, 209.920], ["M9", 382.688, 213.120], ["M9", 382.688, 216.320], ["M9", 382.688, 219.520], ["M9", 382.688, 222.720], ["M9", 372.688, 309.920], ["M9", 372.688, 313.120], ["M9", 372.688, 316.320], ["M9", 372.688, 319.520], ["M9", 372.688, 322.720], ["M9", 382.688, 309.920], ["M9", 382.688, 313.120], ["M9", 382.688, 316.320], ["M9", 382.688, 319.520], ["M9", 382.688, 322.720], ["M9", 422.688, 59.920], ["M9", 422.688, 63.120], ["M9", 422.688, 66.320], ["M9", 422.688, 69.520], ["M9", 422.688, 72.720], ["M9", 432.688, 59.920], ["M9", 432.688, 63.120], ["M9", 432.688, 66.320], ["M9", 432.688, 69.520], ["M9", 432.688, 72.720], ["M9", 422.688, 159.920], ["M9", 422.688, 163.120], ["M9", 422.688, 166.320], ["M9", 422.688, 169.520], ["M9", 422.688, 172.720], ["M9", 432.688, 159.920], ["M9", 432.688, 163.120], ["M9", 432.688, 166.320], ["M9", 432.688, 169.520], ["M9", 432.688, 172.720], ["M9", 422.688, 259.920], ["M9", 422.688, 263.120], ["M9", 422.688, 266.320], ["M9", 422.688, 269.520], ["M9", 422.688, 272.720], ["M9", 432.688, 259.920], ["M9", 432.688, 263.120], ["M9", 432.688, 266.320], ["M9", 432.688, 269.520], ["M9", 432.688, 272.720], ["M9", 472.688, 9.920], ["M9", 472.688, 13.120], ["M9", 472.688, 16.320], ["M9", 472.688, 19.520], ["M9", 472.688, 22.720], ["M9", 482.688, 9.920], ["M9", 482.688, 13.120], ["M9", 482.688, 16.320], ["M9", 482.688, 19.520], ["M9", 482.688, 22.720], ["M9", 472.688, 109.920], ["M9", 472.688, 113.120], ["M9", 472.688, 116.320], ["M9", 472.688, 119.520], ["M9", 472.688, 122.720], ["M9", 482.688, 109.920], ["M9", 482.688, 113.120], ["M9", 482.688, 116.320], ["M9", 482.688, 119.520], ["M9", 482.688, 122.720], ["M9", 472.688, 209.920], ["M9", 472.688, 213.120], ["M9", 472.688, 216.320], ["M9", 472.688, 219.520], ["M9", 472.688, 222.720], ["M9", 482.688, 209.920], ["M9", 482.688, 213.120], ["M9", 482.688, 216.320], ["M9", 482.688, 219.520], ["M9", 482.688, 222.720], ["M9", 472.688, 309.920], ["M9", 472.688, 313.120], ["M9", 472.688, 316.320], ["M9", 472.688, 319.520], ["M9", 472.688, 322.720], ["M9", 482.688, 309.920], ["M9", 482.688, 313.120], ["M9", 482.688, 316.320], ["M9", 482.688, 319.520], ["M9", 482.688, 322.720], ["M9", 522.688, 59.920], ["M9", 522.688, 63.120], ["M9", 522.688, 66.320], ["M9", 522.688, 69.520], ["M9", 522.688, 72.720], ["M9", 532.688, 59.920], ["M9", 532.688, 63.120], ["M9", 532.688, 66.320], ["M9", 532.688, 69.520], ["M9", 532.688, 72.720], ["M9", 522.688, 159.920], ["M9", 522.688, 163.120], ["M9", 522.688, 166.320], ["M9", 522.688, 169.520], ["M9", 522.688, 172.720], ["M9", 532.688, 159.920], ["M9", 532.688, 163.120], ["M9", 532.688, 166.320], ["M9", 532.688, 169.520], ["M9", 532.688, 172.720], ["M9", 522.688, 259.920], ["M9", 522.688, 263.120], ["M9", 522.688, 266.320], ["M9", 522.688, 269.520], ["M9", 522.688, 272.720], ["M9", 532.688, 259.920], ["M9", 532.688, 263.120], ["M9", 532.688, 266.320], ["M9", 532.688, 269.520], ["M9", 532.688, 272.720], ["M9", 572.688, 9.920], ["M9", 572.688, 13.120], ["M9", 572.688, 16.320], ["M9", 572.688, 19.520], ["M9", 572.688, 22.720], ["M9", 582.688, 9.920], ["M9", 582.688, 13.120], ["M9", 582.688, 16.320], ["M9", 582.688, 19.520], ["M9", 582.688, 22.720], ["M9", 572.688, 109.920], ["M9", 572.688, 113.120], ["M9", 572.688, 116.320], ["M9", 572.688, 119.520], ["M9", 572.688, 122.720], ["M9", 582.688, 109.920], ["M9", 582.688, 113.120], ["M9", 582.688, 116.320], ["M9", 582.688, 119.520], ["M9", 582.688, 122.720], ["M9", 572.688, 209.920], ["M9", 572.688, 213.120], ["M9", 572.688, 216.320], ["M9", 572.688, 219.520], ["M9", 572.688, 222.720], ["M9", 582.688, 209.920], ["M9", 582.688, 213.120], ["M9", 582.688, 216.320], ["M9", 582.688, 219.520], ["M9", 582.688, 222.720], ["M9", 572.688, 309.920], ["M9", 572.688, 313.120], ["M9", 572.688, 316.320], ["M9", 572.688, 319.520], ["M9", 572.688, 322.720], ["M9", 582.688, 309.920], ["M9", 582.688, 313.120], ["M9", 582.688, 316.320], ["M9", 582.688, 319.520], ["M9", 582.688, 322.720], ["M9", 622.688, 59.920], ["M9", 622.688, 63.120], ["M9", 622.688, 66.320], ["M9", 622.688, 69.520], ["M9", 622.688, 72.720], ["M9", 632.688, 59.920], ["M9", 632.688, 63.120], ["M9", 632.688, 66.320], ["M9", 632.688, 69.520], ["M9", 632.688, 72.720], ["M9", 622.688, 159.920], ["M9", 622.688, 163.120], ["M9", 622.688, 166.320], ["M9", 622.688, 169.520], ["M9", 622.688, 172.720], ["M9", 632.688, 159.920], ["M9", 632.688, 163.120], ["M9", 632.688, 166.320], ["M9", 632.688, 169.520], ["M9", 632.688, 172.720], ["M9", 622.688, 259.920], ["M9", 622.688, 263.120], ["M9", 622.688, 266.320], ["M9", 622.688, 269.520], ["M9", 622.688, 272.720], ["M9", 632.688, 259.920], ["M9", 632.688, 263.120], ["M9", 632.688, 266.320], ["M9", 632.688, 269.520], ["M9", 632.688, 272.720], ["M9", 672.688, 9.920], ["M9", 672.688, 13.120], ["M9", 672.688, 16.320], ["M9", 672.688, 19.520], ["M9", 672.688, 22.720], ["M9", 682.688, 9.920], ["M9", 682.688, 13.120], ["M9", 682.688, 16.320], ["M9", 682.688, 19.520], ["M9", 682.688, 22.720], ["M9", 672.688, 109.920], ["M9", 672.688, 113.120], ["M9", 672.688, 116.320], ["M9", 672.688, 119.520], ["M9", 672.688, 122.720], ["M9", 682.688, 109.920], ["M9", 682.688, 113.120], ["M9", 682.688, 116.320], ["M9", 682.688, 119.520], ["M9", 682.688, 122.720], ["M9", 672.688, 209.920], ["M9", 672.688, 213.120], ["M9", 672.688, 216.320], ["M9", 672.688, 219.520], ["M9", 672.688, 222.720], ["M9", 682.688, 209.920], ["M9", 682.688, 213.120], ["M9", 682.688, 216.320], ["M9", 682.688, 219.520], ["M9", 682.688, 222.720], ["M9", 672.688, 309.920], ["M9", 672.688, 313.120], ["M9", 672.688, 316.320], ["M9", 672.688, 319.520], ["M9", 672.688, 322.720], ["M9", 682.688, 309.920], ["M9", 682.688, 313.120], ["M9", 682.688, 316.320], ["M9", 682.688, 319.520], ["M9", 682.688, 322.720]]
