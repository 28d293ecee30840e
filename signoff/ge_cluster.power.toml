# Bump feed points on the cluster's M9 straps, written by flow/ge_cluster/grid.tcl
[power]
sources.VDD = [["M9", 22.075, 9.920], ["M9", 22.075, 13.120], ["M9", 22.075, 16.320], ["M9", 22.075, 19.520], ["M9", 22.075, 22.720], ["M9", 28.325, 9.920], ["M9", 28.325, 13.120], ["M9", 28.325, 16.320], ["M9", 28.325, 19.520], ["M9", 28.325, 22.720], ["M9", 34.575, 9.920], ["M9", 34.575, 13.120], ["M9", 34.575, 16.320], ["M9", 34.575, 19.520], ["M9", 34.575, 22.720], ["M9", 22.075, 109.920], ["M9", 22.075, 113.120], ["M9", 22.075, 116.320], ["M9", 22.075, 119.520], ["M9", 22.075, 122.720], ["M9", 28.325, 109.920], ["M9", 28.325, 113.120], ["M9", 28.325, 116.320], ["M9", 28.325, 119.520], ["M9", 28.325, 122.720], ["M9", 34.575, 109.920], ["M9", 34.575, 113.120], ["M9", 34.575, 116.320], ["M9", 34.575, 119.520], ["M9", 34.575, 122.720], ["M9", 22.075, 209.920], ["M9", 22.075, 213.120], ["M9", 22.075, 216.320], ["M9", 22.075, 219.520], ["M9", 22.075, 222.720], ["M9", 28.325, 209.920], ["M9", 28.325, 213.120], ["M9", 28.325, 216.320], ["M9", 28.325, 219.520], ["M9", 28.325, 222.720], ["M9", 34.575, 209.920], ["M9", 34.575, 213.120], ["M9", 34.575, 216.320], ["M9", 34.575, 219.520], ["M9", 34.575, 222.720], ["M9", 22.075, 309.920], ["M9", 22.075, 313.120], ["M9", 22.075, 316.320], ["M9", 22.075, 319.520], ["M9", 22.075, 322.720], ["M9", 28.325, 309.920], ["M9", 28.325, 313.120], ["M9", 28.325, 316.320], ["M9", 28.325, 319.520], ["M9", 28.325, 322.720], ["M9", 34.575, 309.920], ["M9", 34.575, 313.120], ["M9", 34.575, 316.320], ["M9", 34.575, 319.520], ["M9", 34.575, 322.720], ["M9", 72.075, 59.920], ["M9", 72.075, 63.120], ["M9", 72.075, 66.320], ["M9", 72.075, 69.520], ["M9", 72.075, 72.720], ["M9", 78.325, 59.920], ["M9", 78.325, 63.120], ["M9", 78.325, 66.320], ["M9", 78.325, 69.520], ["M9", 78.325, 72.720], ["M9", 84.575, 59.920], ["M9", 84.575, 63.120], ["M9", 84.575, 66.320], ["M9", 84.575, 69.520], ["M9", 84.575, 72.720], ["M9", 72.075, 159.920], ["M9", 72.075, 163.120], ["M9", 72.075, 166.320], ["M9", 72.075, 169.520], ["M9", 72.075, 172.720], ["M9", 78.325, 159.920], ["M9", 78.325, 163.120], ["M9", 78.325, 166.320], ["M9", 78.325, 169.520], ["M9", 78.325, 172.720], ["M9", 84.575, 159.920], ["M9", 84.575, 163.120], ["M9", 84.575, 166.320], ["M9", 84.575, 169.520], ["M9", 84.575, 172.720], ["M9", 72.075, 259.920], ["M9", 72.075, 263.120], ["M9", 72.075, 266.320], ["M9", 72.075, 269.520], ["M9", 72.075, 272.720], ["M9", 78.325, 259.920], ["M9", 78.325, 263.120], ["M9", 78.325, 266.320], ["M9", 78.325, 269.520], ["M9", 78.325, 272.720], ["M9", 84.575, 259.920], ["M9", 84.575, 263.120], ["M9", 84.575, 266.320], ["M9", 84.575, 269.520], ["M9", 84.575, 272.720], ["M9", 122.075, 9.920], ["M9", 122.075, 13.120], ["M9", 122.075, 16.320], ["M9", 122.075, 19.520], ["M9", 122.075, 22.720], ["M9", 128.325, 9.920], ["M9", 128.325, 13.120], ["M9", 128.325, 16.320], ["M9", 128.325, 19.520], ["M9", 128.325, 22.720], ["M9", 134.575, 9.920], ["M9", 134.575, 13.120], ["M9", 134.575, 16.320], ["M9", 134.575, 19.520], ["M9", 134.575, 22.720], ["M9", 122.075, 109.920], ["M9", 122.075, 113.120], ["M9", 122.075, 116.320], ["M9", 122.075, 119.520], ["M9", 122.075, 122.720], ["M9", 128.325, 109.920], ["M9", 128.325, 113.120], ["M9", 128.325, 116.320], ["M9", 128.325, 119.520], ["M9", 128.325, 122.720], ["M9", 134.575, 109.920], ["M9", 134.575, 113.120], ["M9", 134.575, 116.320], ["M9", 134.575, 119.520], ["M9", 134.575, 122.720], ["M9", 122.075, 209.920], ["M9", 122.075, 213.120], ["M9", 122.075, 216.320], ["M9", 122.075, 219.520], ["M9", 122.075, 222.720], ["M9", 128.325, 209.920], ["M9", 128.325, 213.120], ["M9", 128.325, 216.320], ["M9", 128.325, 219.520], ["M9", 128.325, 222.720], ["M9", 134.575, 209.920], ["M9", 134.575, 213.120], ["M9", 134.575, 216.320], ["M9", 134.575, 219.520], ["M9", 134.575, 222.720], ["M9", 122.075, 309.920], ["M9", 122.075, 313.120], ["M9", 122.075, 316.320], ["M9", 122.075, 319.520], ["M9", 122.075, 322.720], ["M9", 128.325, 309.920], ["M9", 128.325, 313.120], ["M9", 128.325, 316.320], ["M9", 128.325, 319.520], ["M9", 128.325, 322.720], ["M9", 134.575, 309.920], ["M9", 134.575, 313.120], ["M9", 134.575, 316.320], ["M9", 134.575, 319.520], ["M9", 134.575, 322.720], ["M9", 172.075, 59.920], ["M9", 172.075, 63.120], ["M9", 172.075, 66.320], ["M9", 172.075, 69.520], ["M9", 172.075, 72.720], ["M9", 178.325, 59.920], ["M9", 178.325, 63.120], ["M9", 178.325, 66.320], ["M9", 178.325, 69.520], ["M9", 178.325, 72.720], ["M9", 184.575, 59.920], ["M9", 184.575, 63.120], ["M9", 184.575, 66.320], ["M9", 184.575, 69.520], ["M9", 184.575, 72.720], ["M9", 172.075, 159.920], ["M9", 172.075, 163.120], ["M9", 172.075, 166.320], ["M9", 172.075, 169.520], ["M9", 172.075, 172.720], ["M9", 178.325, 159.920], ["M9", 178.325, 163.120], ["M9", 178.325, 166.320], ["M9", 178.325, 169.520], ["M9", 178.325, 172.720], ["M9", 184.575, 159.920], ["M9", 184.575, 163.120], ["M9", 184.575, 166.320], ["M9", 184.575, 169.520], ["M9", 184.575, 172.720], ["M9", 172.075, 259.920], ["M9", 172.075, 263.120], ["M9", 172.075, 266.320], ["M9", 172.075, 269.520], ["M9", 172.075, 272.720], ["M9", 178.325, 259.920], ["M9", 178.325, 263.120], ["M9", 178.325, 266.320], ["M9", 178.325, 269.520], ["M9", 178.325, 272.720], ["M9", 184.575, 259.920], ["M9", 184.575, 263.120], ["M9", 184.575, 266.320], ["M9", 184.575, 269.520], ["M9", 184.575, 272.720], ["M9", 222.075, 9.920], ["M9", 222.075, 13.120], ["M9", 222.075, 16.320], ["M9", 222.075, 19.520], ["M9", 222.075, 22.720], ["M9", 228.325, 9.920], ["M9", 228.325, 13.120], ["M9", 228.325, 16.320], ["M9", 228.325, 19.520], ["M9", 228.325, 22.720], ["M9", 234.575, 9.920], ["M9", 234.575, 13.120], ["M9", 234.575, 16.320], ["M9", 234.575, 19.520], ["M9", 234.575, 22.720], ["M9", 222.075, 109.920], ["M9", 222.075, 113.120], ["M9", 222.075, 116.320], ["M9", 222.075, 119.520], ["M9", 222.075, 122.720], ["M9", 228.325, 109.920], ["M9", 228.325, 113.120], ["M9", 228.325, 116.320], ["M9", 228.325, 119.520], ["M9", 228.325, 122.720], ["M9", 234.575, 109.920], ["M9", 234.575, 113.120], ["M9", 234.575, 116.320], ["M9", 234.575, 119.520], ["M9", 234.575, 122.720], ["M9", 222.075, 209.920], ["M9", 222.075, 213.120], ["M9", 222.075, 216.320], ["M9", 222.075, 219.520], ["M9", 222.075, 222.720], ["M9", 228.325, 209.920], ["M9", 228.325, 213.120], ["M9", 228.325, 216.320], ["M9", 228.325, 219.520], ["M9", 228.325, 222.720], ["M9", 234.575, 209.920], ["M9", 234.575, 213.120], ["M9", 234.575, 216.320], ["M9", 234.575, 219.520], ["M9", 234.575, 222.720], ["M9", 222.075, 309.920], ["M9", 222.075, 313.120], ["M9", 222.075, 316.320], ["M9", 222.075, 319.520], ["M9", 222.075, 322.720], ["M9", 228.325, 309.920], ["M9", 228.325, 313.120], ["M9", 228.325, 316.320], ["M9", 228.325, 319.520], ["M9", 228.325, 322.720], ["M9", 234.575, 309.920], ["M9", 234.575, 313.120], ["M9", 234.575, 316.320], ["M9", 234.575, 319.520], ["M9", 234.575, 322.720], ["M9", 272.075, 59.920], ["M9", 272.075, 63.120], ["M9", 272.075, 66.320], ["M9", 272.075, 69.520], ["M9", 272.075, 72.720], ["M9", 278.325, 59.920], ["M9", 278.325, 63.120], ["M9", 278.325, 66.320], ["M9", 278.325, 69.520], ["M9", 278.325, 72.720], ["M9", 284.575, 59.920], ["M9", 284.575, 63.120], ["M9", 284.575, 66.320], ["M9", 284.575, 69.520], ["M9", 284.575, 72.720], ["M9", 272.075, 159.920], ["M9", 272.075, 163.120], ["M9", 272.075, 166.320], ["M9", 272.075, 169.520], ["M9", 272.075, 172.720], ["M9", 278.325, 159.920], ["M9", 278.325, 163.120], ["M9", 278.325, 166.320], ["M9", 278.325, 169.520], ["M9", 278.325, 172.720], ["M9", 284.575, 159.920], ["M9", 284.575, 163.120], ["M9", 284.575, 166.320], ["M9", 284.575, 169.520], ["M9", 284.575, 172.720], ["M9", 272.075, 259.920], ["M9", 272.075, 263.120], ["M9", 272.075, 266.320], ["M9", 272.075, 269.520], ["M9", 272.075, 272.720], ["M9", 278.325, 259.920], ["M9", 278.325, 263.120], ["M9", 278.325, 266.320], ["M9", 278.325, 269.520], ["M9", 278.325, 272.720], ["M9", 284.575, 259.920], ["M9", 284.575, 263.120], ["M9", 284.575, 266.320], ["M9", 284.575, 269.520], ["M9", 284.575, 272.720], ["M9", 322.075, 9.920], ["M9", 322.075, 13.120], ["M9", 322.075, 16.320], ["M9", 322.075, 19.520], ["M9", 322.075, 22.720], ["M9", 328.325, 9.920], ["M9", 328.325, 13.120], ["M9", 328.325, 16.320], ["M9", 328.325, 19.520], ["M9", 328.325, 22.720], ["M9", 334.575, 9.920], ["M9", 334.575, 13.120], ["M9", 334.575, 16.320], ["M9", 334.575, 19.520], ["M9", 334.575, 22.720], ["M9", 322.075, 109.920], ["M9", 322.075, 113.120], ["M9", 322.075, 116.320], ["M9", 322.075, 119.520], ["M9", 322.075, 122.720], ["M9", 328.325, 109.920], ["M9", 328.325, 113.120], ["M9", 328.325, 116.320], ["M9", 328.325, 119.520], ["M9", 328.325, 122.720], ["M9", 334.575, 109.920], ["M9", 334.575, 113.120], ["M9", 334.575, 116.320], ["M9", 334.575, 119.520], ["M9", 334.575, 122.720], ["M9", 322.075, 209.920], ["M9", 322.075, 213.120], ["M9", 322.075, 216.320], ["M9", 322.075, 219.520], ["M9", 322.075, 222.720], ["M9", 328.325, 209.920], ["M9", 328.325, 213.120], ["M9", 328.325, 216.320], ["M9", 328.325, 219.520], ["M9", 328.325, 222.720], ["M9", 334.575, 209.920], ["M9", 334.575, 213.120], ["M9", 334.575, 216.320], ["M9", 334.575, 219.520], ["M9", 334.575, 222.720], ["M9", 322.075, 309.920], ["M9", 322.075, 313.120], ["M9", 322.075, 316.320], ["M9", 322.075, 319.520], ["M9", 322.075, 322.720], ["M9", 328.325, 309.920], ["M9", 328.325, 313.120], ["M9", 328.325, 316.320], ["M9", 328.325, 319.520], ["M9", 328.325, 322.720], ["M9", 334.575, 309.920], ["M9", 334.575, 313.120], ["M9", 334.575, 316.320], ["M9", 334.575, 319.520], ["M9", 334.575, 322.720], ["M9", 372.075, 59.920], ["M9", 372.075, 63.120], ["M9", 372.075, 66.320], ["M9", 372.075, 69.520], ["M9", 372.075, 72.720], ["M9", 378.325, 59.920], ["M9", 378.325, 63.120], ["M9", 378.325, 66.320], ["M9", 378.325, 69.520], ["M9", 378.325, 72.720], ["M9", 384.575, 59.920], ["M9", 384.575, 63.120], ["M9", 384.575, 66.320], ["M9", 384.575, 69.520], ["M9", 384.575, 72.720], ["M9", 372.075, 159.920], ["M9", 372.075, 163.120], ["M9", 372.075, 166.320], ["M9", 372.075, 169.520], ["M9", 372.075, 172.720], ["M9", 378.325, 159.920], ["M9", 378.325, 163.120], ["M9", 378.325, 166.320], ["M9", 378.325, 169.520], ["M9", 378.325, 172.720], ["M9", 384.575, 159.920], ["M9", 384.575, 163.120], ["M9", 384.575, 166.320], ["M9", 384.575, 169.520], ["M9", 384.575, 172.720], ["M9", 372.075, 259.920], ["M9", 372.075, 263.120], ["M9", 372.075, 266.320], ["M9", 372.075, 269.520], ["M9", 372.075, 272.720], ["M9", 378.325, 259.920], ["M9", 378.325, 263.120], ["M9", 378.325, 266.320], ["M9", 378.325, 269.520], ["M9", 378.325, 272.720], ["M9", 384.575, 259.920], ["M9", 384.575, 263.120], ["M9", 384.575, 266.320], ["M9", 384.575, 269.520], ["M9", 384.575, 272.720], ["M9", 422.075, 9.920], ["M9", 422.075, 13.120], ["M9", 422.075, 16.320], ["M9", 422.075, 19.520], ["M9", 422.075, 22.720], ["M9", 428.325, 9.920], ["M9", 428.325, 13.120], ["M9", 428.325, 16.320], ["M9", 428.325, 19.520], ["M9", 428.325, 22.720], ["M9", 434.575, 9.920], ["M9", 434.575, 13.120], ["M9", 434.575, 16.320], ["M9", 434.575, 19.520], ["M9", 434.575, 22.720], ["M9", 422.075, 109.920], ["M9", 422.075, 113.120], ["M9", 422.075, 116.320], ["M9", 422.075, 119.520], ["M9", 422.075, 122.720], ["M9", 428.325, 109.920], ["M9", 428.325, 113.120], ["M9", 428.325, 116.320], ["M9", 428.325, 119.520], ["M9", 428.325, 122.720], ["M9", 434.575, 109.920], ["M9", 434.575, 113.120], ["M9", 434.575, 116.320], ["M9", 434.575, 119.520], ["M9", 434.575, 122.720], ["M9", 422.075, 209.920], ["M9", 422.075, 213.120], ["M9", 422.075, 216.320], ["M9", 422.075, 219.520], ["M9", 422.075, 222.720], ["M9", 428.325, 209.920], ["M9", 428.325, 213.120], ["M9", 428.325, 216.320], ["M9", 428.325, 219.520], ["M9", 428.325, 222.720], ["M9", 434.575, 209.920], ["M9", 434.575, 213.120], ["M9", 434.575, 216.320], ["M9", 434.575, 219.520], ["M9", 434.575, 222.720], ["M9", 422.075, 309.920], ["M9", 422.075, 313.120], ["M9", 422.075, 316.320], ["M9", 422.075, 319.520], ["M9", 422.075, 322.720], ["M9", 428.325, 309.920], ["M9", 428.325, 313.120], ["M9", 428.325, 316.320], ["M9", 428.325, 319.520], ["M9", 428.325, 322.720], ["M9", 434.575, 309.920], ["M9", 434.575, 313.120], ["M9", 434.575, 316.320], ["M9", 434.575, 319.520], ["M9", 434.575, 322.720], ["M9", 472.075, 59.920], ["M9", 472.075, 63.120], ["M9", 472.075, 66.320], ["M9", 472.075, 69.520], ["M9", 472.075, 72.720], ["M9", 478.325, 59.920], ["M9", 478.325, 63.120], ["M9", 478.325, 66.320], ["M9", 478.325, 69.520], ["M9", 478.325, 72.720], ["M9", 484.575, 59.920], ["M9", 484.575, 63.120], ["M9", 484.575, 66.320], ["M9", 484.575, 69.520], ["M9", 484.575, 72.720], ["M9", 472.075, 159.920], ["M9", 472.075, 163.120], ["M9", 472.075, 166.320], ["M9", 472.075, 169.520], ["M9", 472.075, 172.720], ["M9", 478.325, 159.920], ["M9", 478.325, 163.120], ["M9", 478.325, 166.320], ["M9", 478.325, 169.520], ["M9", 478.325, 172.720], ["M9", 484.575, 159.920], ["M9", 484.575, 163.120], ["M9", 484.575, 166.320], ["M9", 484.575, 169.520], ["M9", 484.575, 172.720], ["M9", 472.075, 259.920], ["M9", 472.075, 263.120], ["M9", 472.075, 266.320], ["M9", 472.075, 269.520], ["M9", 472.075, 272.720], ["M9", 478.325, 259.920], ["M9", 478.325, 263.120], ["M9", 478.325, 266.320], ["M9", 478.325, 269.520], ["M9", 478.325, 272.720], ["M9", 484.575, 259.920], ["M9", 484.575, 263.120], ["M9", 484.575, 266.320], ["M9", 484.575, 269.520], ["M9", 484.575, 272.720], ["M9", 522.075, 9.920], ["M9", 522.075, 13.120], ["M9", 522.075, 16.320], ["M9", 522.075, 19.520], ["M9", 522.075, 22.720], ["M9", 528.325, 9.920], ["M9", 528.325, 13.120], ["M9", 528.325, 16.320], ["M9", 528.325, 19.520], ["M9", 528.325, 22.720], ["M9", 534.575, 9.920], ["M9", 534.575, 13.120], ["M9", 534.575, 16.320], ["M9", 534.575, 19.520], ["M9", 534.575, 22.720], ["M9", 522.075, 109.920], ["M9", 522.075, 113.120], ["M9", 522.075, 116.320], ["M9", 522.075, 119.520], ["M9", 522.075, 122.720], ["M9", 528.325, 109.920], ["M9", 528.325, 113.120], ["M9", 528.325, 116.320], ["M9", 528.325, 119.520], ["M9", 528.325, 122.720], ["M9", 534.575, 109.920], ["M9", 534.575, 113.120], ["M9", 534.575, 116.320], ["M9", 534.575, 119.520], ["M9", 534.575, 122.720], ["M9", 522.075, 209.920], ["M9", 522.075, 213.120], ["M9", 522.075, 216.320], ["M9", 522.075, 219.520], ["M9", 522.075, 222.720], ["M9", 528.325, 209.920], ["M9", 528.325, 213.120], ["M9", 528.325, 216.320], ["M9", 528.325, 219.520], ["M9", 528.325, 222.720], ["M9", 534.575, 209.920], ["M9", 534.575, 213.120], ["M9", 534.575, 216.320], ["M9", 534.575, 219.520], ["M9", 534.575, 222.720], ["M9", 522.075, 309.920], ["M9", 522.075, 313.120], ["M9", 522.075, 316.320], ["M9", 522.075, 319.520], ["M9", 522.075, 322.720], ["M9", 528.325, 309.920], ["M9", 528.325, 313.120], ["M9", 528.325, 316.320], ["M9", 528.325, 319.520], ["M9", 528.325, 322.720], ["M9", 534.575, 309.920], ["M9", 534.575, 313.120], ["M9", 534.575, 316.320], ["M9", 534.575, 319.520], ["M9", 534.575, 322.720], ["M9", 572.075, 59.920], ["M9", 572.075, 63.120], ["M9", 572.075, 66.320], ["M9", 572.075, 69.520], ["M9", 572.075, 72.720], ["M9", 578.325, 59.920], ["M9", 578.325, 63.120], ["M9", 578.325, 66.320], ["M9", 578.325, 69.520], ["M9", 578.325, 72.720], ["M9", 584.575, 59.920], ["M9", 584.575, 63.120], ["M9", 584.575, 66.320], ["M9", 584.575, 69.520], ["M9", 584.575, 72.720], ["M9", 572.075, 159.920], ["M9", 572.075, 163.120], ["M9", 572.075, 166.320], ["M9", 572.075, 169.520], ["M9", 572.075, 172.720], ["M9", 578.325, 159.920], ["M9", 578.325, 163.120], ["M9", 578.325, 166.320], ["M9", 578.325, 169.520], ["M9", 578.325, 172.720], ["M9", 584.575, 159.920], ["M9", 584.575, 163.120], ["M9", 584.575, 166.320], ["M9", 584.575, 169.520], ["M9", 584.575, 172.720], ["M9", 572.075, 259.920], ["M9", 572.075, 263.120], ["M9", 572.075, 266.320], ["M9", 572.075, 269.520], ["M9", 572.075, 272.720], ["M9", 578.325, 259.920], ["M9", 578.325, 263.120], ["M9", 578.325, 266.320], ["M9", 578.325, 269.520], ["M9", 578.325, 272.720], ["M9", 584.575, 259.920], ["M9", 584.575, 263.120], ["M9", 584.575, 266.320], ["M9", 584.575, 269.520], ["M9", 584.575, 272.720], ["M9", 622.075, 9.920], ["M9", 622.075, 13.120], ["M9", 622.075, 16.320], ["M9", 622.075, 19.520], ["M9", 622.075, 22.720], ["M9", 628.325, 9.920], ["M9", 628.325, 13.120], ["M9", 628.325, 16.320], ["M9", 628.325, 19.520], ["M9", 628.325, 22.720], ["M9", 634.575, 9.920], ["M9", 634.575, 13.120], ["M9", 634.575, 16.320], ["M9", 634.575, 19.520], ["M9", 634.575, 22.720], ["M9", 622.075, 109.920], ["M9", 622.075, 113.120], ["M9", 622.075, 116.320], ["M9", 622.075, 119.520], ["M9", 622.075, 122.720], ["M9", 628.325, 109.920], ["M9", 628.325, 113.120], ["M9", 628.325, 116.320], ["M9", 628.325, 119.520], ["M9", 628.325, 122.720], ["M9", 634.575, 109.920], ["M9", 634.575, 113.120], ["M9", 634.575, 116.320], ["M9", 634.575, 119.520], ["M9", 634.575, 122.720], ["M9", 622.075, 209.920], ["M9", 622.075, 213.120], ["M9", 622.075, 216.320], ["M9", 622.075, 219.520], ["M9", 622.075, 222.720], ["M9", 628.325, 209.920], ["M9", 628.325, 213.120], ["M9", 628.325, 216.320], ["M9", 628.325, 219.520], ["M9", 628.325, 222.720], ["M9", 634.575, 209.920], ["M9", 634.575, 213.120], ["M9", 634.575, 216.320], ["M9", 634.575, 219.520], ["M9", 634.575, 222.720], ["M9", 622.075, 309.920], ["M9", 622.075, 313.120], ["M9", 622.075, 316.320], ["M9", 622.075, 319.520], ["M9", 622.075, 322.720], ["M9", 628.325, 309.920], ["M9", 628.325, 313.120], ["M9", 628.325, 316.320], ["M9", 628.325, 319.520], ["M9", 628.325, 322.720], ["M9", 634.575, 309.920], ["M9", 634.575, 313.120], ["M9", 634.575, 316.320], ["M9", 634.575, 319.520], ["M9", 634.575, 322.720], ["M9", 672.075, 59.920], ["M9", 672.075, 63.120], ["M9", 672.075, 66.320], ["M9", 672.075, 69.520], ["M9", 672.075, 72.720], ["M9", 678.325, 59.920], ["M9", 678.325, 63.120], ["M9", 678.325, 66.320], ["M9", 678.325, 69.520], ["M9", 678.325, 72.720], ["M9", 684.575, 59.920], ["M9", 684.575, 63.120], ["M9", 684.575, 66.320], ["M9", 684.575, 69.520], ["M9", 684.575, 72.720], ["M9", 672.075, 159.920], ["M9", 672.075, 163.120], ["M9", 672.075, 166.320], ["M9", 672.075, 169.520], ["M9", 672.075, 172.720], ["M9", 678.325, 159.920], ["M9", 678.325, 163.120], ["M9", 678.325, 166.320], ["M9", 678.325, 169.520], ["M9", 678.325, 172.720], ["M9", 684.575, 159.920], ["M9", 684.575, 163.120], ["M9", 684.575, 166.320], ["M9", 684.575, 169.520], ["M9", 684.575, 172.720], ["M9", 672.075, 259.920], ["M9", 672.075, 263.120], ["M9", 672.075, 266.320], ["M9", 672.075, 269.520], ["M9", 672.075, 272.720], ["M9", 678.325, 259.920], ["M9", 678.325, 263.120], ["M9", 678.325, 266.320], ["M9", 678.325, 269.520], ["M9", 678.325, 272.720], ["M9", 684.575, 259.920], ["M9", 684.575, 263.120], ["M9", 684.575, 266.320], ["M9", 684.575, 269.520], ["M9", 684.575, 272.720]]
sources.VSS = [["M9", 25.200, 59.920], ["M9", 25.200, 63.120], ["M9", 25.200, 66.320], ["M9", 25.200, 69.520], ["M9", 25.200, 72.720], ["M9", 31.450, 59.920], ["M9", 31.450, 63.120], ["M9", 31.450, 66.320], ["M9", 31.450, 69.520], ["M9", 31.450, 72.720], ["M9", 37.700, 59.920], ["M9", 37.700, 63.120], ["M9", 37.700, 66.320], ["M9", 37.700, 69.520], ["M9", 37.700, 72.720], ["M9", 25.200, 159.920], ["M9", 25.200, 163.120], ["M9", 25.200, 166.320], ["M9", 25.200, 169.520], ["M9", 25.200, 172.720], ["M9", 31.450, 159.920], ["M9", 31.450, 163.120], ["M9", 31.450, 166.320], ["M9", 31.450, 169.520], ["M9", 31.450, 172.720], ["M9", 37.700, 159.920], ["M9", 37.700, 163.120], ["M9", 37.700, 166.320], ["M9", 37.700, 169.520], ["M9", 37.700, 172.720], ["M9", 25.200, 259.920], ["M9", 25.200, 263.120], ["M9", 25.200, 266.320], ["M9", 25.200, 269.520], ["M9", 25.200, 272.720], ["M9", 31.450, 259.920], ["M9", 31.450, 263.120], ["M9", 31.450, 266.320], ["M9", 31.450, 269.520], ["M9", 31.450, 272.720], ["M9", 37.700, 259.920], ["M9", 37.700, 263.120], ["M9", 37.700, 266.320], ["M9", 37.700, 269.520], ["M9", 37.700, 272.720], ["M9", 75.200, 9.920], ["M9", 75.200, 13.120], ["M9", 75.200, 16.320], ["M9", 75.200, 19.520], ["M9", 75.200, 22.720], ["M9", 81.450, 9.920], ["M9", 81.450, 13.120], ["M9", 81.450, 16.320], ["M9", 81.450, 19.520], ["M9", 81.450, 22.720], ["M9", 87.700, 9.920], ["M9", 87.700, 13.120], ["M9", 87.700, 16.320], ["M9", 87.700, 19.520], ["M9", 87.700, 22.720], ["M9", 75.200, 109.920], ["M9", 75.200, 113.120], ["M9", 75.200, 116.320], ["M9", 75.200, 119.520], ["M9", 75.200, 122.720], ["M9", 81.450, 109.920], ["M9", 81.450, 113.120], ["M9", 81.450, 116.320], ["M9", 81.450, 119.520], ["M9", 81.450, 122.720], ["M9", 87.700, 109.920], ["M9", 87.700, 113.120], ["M9", 87.700, 116.320], ["M9", 87.700, 119.520], ["M9", 87.700, 122.720], ["M9", 75.200, 209.920], ["M9", 75.200, 213.120], ["M9", 75.200, 216.320], ["M9", 75.200, 219.520], ["M9", 75.200, 222.720], ["M9", 81.450, 209.920], ["M9", 81.450, 213.120], ["M9", 81.450, 216.320], ["M9", 81.450, 219.520], ["M9", 81.450, 222.720], ["M9", 87.700, 209.920], ["M9", 87.700, 213.120], ["M9", 87.700, 216.320], ["M9", 87.700, 219.520], ["M9", 87.700, 222.720], ["M9", 75.200, 309.920], ["M9", 75.200, 313.120], ["M9", 75.200, 316.320], ["M9", 75.200, 319.520], ["M9", 75.200, 322.720], ["M9", 81.450, 309.920], ["M9", 81.450, 313.120], ["M9", 81.450, 316.320], ["M9", 81.450, 319.520], ["M9", 81.450, 322.720], ["M9", 87.700, 309.920], ["M9", 87.700, 313.120], ["M9", 87.700, 316.320], ["M9", 87.700, 319.520], ["M9", 87.700, 322.720], ["M9", 125.200, 59.920], ["M9", 125.200, 63.120], ["M9", 125.200, 66.320], ["M9", 125.200, 69.520], ["M9", 125.200, 72.720], ["M9", 131.450, 59.920], ["M9", 131.450, 63.120], ["M9", 131.450, 66.320], ["M9", 131.450, 69.520], ["M9", 131.450, 72.720], ["M9", 137.700, 59.920], ["M9", 137.700, 63.120], ["M9", 137.700, 66.320], ["M9", 137.700, 69.520], ["M9", 137.700, 72.720], ["M9", 125.200, 159.920], ["M9", 125.200, 163.120], ["M9", 125.200, 166.320], ["M9", 125.200, 169.520], ["M9", 125.200, 172.720], ["M9", 131.450, 159.920], ["M9", 131.450, 163.120], ["M9", 131.450, 166.320], ["M9", 131.450, 169.520], ["M9", 131.450, 172.720], ["M9", 137.700, 159.920], ["M9", 137.700, 163.120], ["M9", 137.700, 166.320], ["M9", 137.700, 169.520], ["M9", 137.700, 172.720], ["M9", 125.200, 259.920], ["M9", 125.200, 263.120], ["M9", 125.200, 266.320], ["M9", 125.200, 269.520], ["M9", 125.200, 272.720], ["M9", 131.450, 259.920], ["M9", 131.450, 263.120], ["M9", 131.450, 266.320], ["M9", 131.450, 269.520], ["M9", 131.450, 272.720], ["M9", 137.700, 259.920], ["M9", 137.700, 263.120], ["M9", 137.700, 266.320], ["M9", 137.700, 269.520], ["M9", 137.700, 272.720], ["M9", 175.200, 9.920], ["M9", 175.200, 13.120], ["M9", 175.200, 16.320], ["M9", 175.200, 19.520], ["M9", 175.200, 22.720], ["M9", 181.450, 9.920], ["M9", 181.450, 13.120], ["M9", 181.450, 16.320], ["M9", 181.450, 19.520], ["M9", 181.450, 22.720], ["M9", 187.700, 9.920], ["M9", 187.700, 13.120], ["M9", 187.700, 16.320], ["M9", 187.700, 19.520], ["M9", 187.700, 22.720], ["M9", 175.200, 109.920], ["M9", 175.200, 113.120], ["M9", 175.200, 116.320], ["M9", 175.200, 119.520], ["M9", 175.200, 122.720], ["M9", 181.450, 109.920], ["M9", 181.450, 113.120], ["M9", 181.450, 116.320], ["M9", 181.450, 119.520], ["M9", 181.450, 122.720], ["M9", 187.700, 109.920], ["M9", 187.700, 113.120], ["M9", 187.700, 116.320], ["M9", 187.700, 119.520], ["M9", 187.700, 122.720], ["M9", 175.200, 209.920], ["M9", 175.200, 213.120], ["M9", 175.200, 216.320], ["M9", 175.200, 219.520], ["M9", 175.200, 222.720], ["M9", 181.450, 209.920], ["M9", 181.450, 213.120], ["M9", 181.450, 216.320], ["M9", 181.450, 219.520], ["M9", 181.450, 222.720], ["M9", 187.700, 209.920], ["M9", 187.700, 213.120], ["M9", 187.700, 216.320], ["M9", 187.700, 219.520], ["M9", 187.700, 222.720], ["M9", 175.200, 309.920], ["M9", 175.200, 313.120], ["M9", 175.200, 316.320], ["M9", 175.200, 319.520], ["M9", 175.200, 322.720], ["M9", 181.450, 309.920], ["M9", 181.450, 313.120], ["M9", 181.450, 316.320], ["M9", 181.450, 319.520], ["M9", 181.450, 322.720], ["M9", 187.700, 309.920], ["M9", 187.700, 313.120], ["M9", 187.700, 316.320], ["M9", 187.700, 319.520], ["M9", 187.700, 322.720], ["M9", 225.200, 59.920], ["M9", 225.200, 63.120], ["M9", 225.200, 66.320], ["M9", 225.200, 69.520], ["M9", 225.200, 72.720], ["M9", 231.450, 59.920], ["M9", 231.450, 63.120], ["M9", 231.450, 66.320], ["M9", 231.450, 69.520], ["M9", 231.450, 72.720], ["M9", 237.700, 59.920], ["M9", 237.700, 63.120], ["M9", 237.700, 66.320], ["M9", 237.700, 69.520], ["M9", 237.700, 72.720], ["M9", 225.200, 159.920], ["M9", 225.200, 163.120], ["M9", 225.200, 166.320], ["M9", 225.200, 169.520], ["M9", 225.200, 172.720], ["M9", 231.450, 159.920], ["M9", 231.450, 163.120], ["M9", 231.450, 166.320], ["M9", 231.450, 169.520], ["M9", 231.450, 172.720], ["M9", 237.700, 159.920], ["M9", 237.700, 163.120], ["M9", 237.700, 166.320], ["M9", 237.700, 169.520], ["M9", 237.700, 172.720], ["M9", 225.200, 259.920], ["M9", 225.200, 263.120], ["M9", 225.200, 266.320], ["M9", 225.200, 269.520], ["M9", 225.200, 272.720], ["M9", 231.450, 259.920], ["M9", 231.450, 263.120], ["M9", 231.450, 266.320], ["M9", 231.450, 269.520], ["M9", 231.450, 272.720], ["M9", 237.700, 259.920], ["M9", 237.700, 263.120], ["M9", 237.700, 266.320], ["M9", 237.700, 269.520], ["M9", 237.700, 272.720], ["M9", 275.200, 9.920], ["M9", 275.200, 13.120], ["M9", 275.200, 16.320], ["M9", 275.200, 19.520], ["M9", 275.200, 22.720], ["M9", 281.450, 9.920], ["M9", 281.450, 13.120], ["M9", 281.450, 16.320], ["M9", 281.450, 19.520], ["M9", 281.450, 22.720], ["M9", 287.700, 9.920], ["M9", 287.700, 13.120], ["M9", 287.700, 16.320], ["M9", 287.700, 19.520], ["M9", 287.700, 22.720], ["M9", 275.200, 109.920], ["M9", 275.200, 113.120], ["M9", 275.200, 116.320], ["M9", 275.200, 119.520], ["M9", 275.200, 122.720], ["M9", 281.450, 109.920], ["M9", 281.450, 113.120], ["M9", 281.450, 116.320], ["M9", 281.450, 119.520], ["M9", 281.450, 122.720], ["M9", 287.700, 109.920], ["M9", 287.700, 113.120], ["M9", 287.700, 116.320], ["M9", 287.700, 119.520], ["M9", 287.700, 122.720], ["M9", 275.200, 209.920], ["M9", 275.200, 213.120], ["M9", 275.200, 216.320], ["M9", 275.200, 219.520], ["M9", 275.200, 222.720], ["M9", 281.450, 209.920], ["M9", 281.450, 213.120], ["M9", 281.450, 216.320], ["M9", 281.450, 219.520], ["M9", 281.450, 222.720], ["M9", 287.700, 209.920], ["M9", 287.700, 213.120], ["M9", 287.700, 216.320], ["M9", 287.700, 219.520], ["M9", 287.700, 222.720], ["M9", 275.200, 309.920], ["M9", 275.200, 313.120], ["M9", 275.200, 316.320], ["M9", 275.200, 319.520], ["M9", 275.200, 322.720], ["M9", 281.450, 309.920], ["M9", 281.450, 313.120], ["M9", 281.450, 316.320], ["M9", 281.450, 319.520], ["M9", 281.450, 322.720], ["M9", 287.700, 309.920], ["M9", 287.700, 313.120], ["M9", 287.700, 316.320], ["M9", 287.700, 319.520], ["M9", 287.700, 322.720], ["M9", 325.200, 59.920], ["M9", 325.200, 63.120], ["M9", 325.200, 66.320], ["M9", 325.200, 69.520], ["M9", 325.200, 72.720], ["M9", 331.450, 59.920], ["M9", 331.450, 63.120], ["M9", 331.450, 66.320], ["M9", 331.450, 69.520], ["M9", 331.450, 72.720], ["M9", 337.700, 59.920], ["M9", 337.700, 63.120], ["M9", 337.700, 66.320], ["M9", 337.700, 69.520], ["M9", 337.700, 72.720], ["M9", 325.200, 159.920], ["M9", 325.200, 163.120], ["M9", 325.200, 166.320], ["M9", 325.200, 169.520], ["M9", 325.200, 172.720], ["M9", 331.450, 159.920], ["M9", 331.450, 163.120], ["M9", 331.450, 166.320], ["M9", 331.450, 169.520], ["M9", 331.450, 172.720], ["M9", 337.700, 159.920], ["M9", 337.700, 163.120], ["M9", 337.700, 166.320], ["M9", 337.700, 169.520], ["M9", 337.700, 172.720], ["M9", 325.200, 259.920], ["M9", 325.200, 263.120], ["M9", 325.200, 266.320], ["M9", 325.200, 269.520], ["M9", 325.200, 272.720], ["M9", 331.450, 259.920], ["M9", 331.450, 263.120], ["M9", 331.450, 266.320], ["M9", 331.450, 269.520], ["M9", 331.450, 272.720], ["M9", 337.700, 259.920], ["M9", 337.700, 263.120], ["M9", 337.700, 266.320], ["M9", 337.700, 269.520], ["M9", 337.700, 272.720], ["M9", 375.200, 9.920], ["M9", 375.200, 13.120], ["M9", 375.200, 16.320], ["M9", 375.200, 19.520], ["M9", 375.200, 22.720], ["M9", 381.450, 9.920], ["M9", 381.450, 13.120], ["M9", 381.450, 16.320], ["M9", 381.450, 19.520], ["M9", 381.450, 22.720], ["M9", 387.700, 9.920], ["M9", 387.700, 13.120], ["M9", 387.700, 16.320], ["M9", 387.700, 19.520], ["M9", 387.700, 22.720], ["M9", 375.200, 109.920], ["M9", 375.200, 113.120], ["M9", 375.200, 116.320], ["M9", 375.200, 119.520], ["M9", 375.200, 122.720], ["M9", 381.450, 109.920], ["M9", 381.450, 113.120], ["M9", 381.450, 116.320], ["M9", 381.450, 119.520], ["M9", 381.450, 122.720], ["M9", 387.700, 109.920], ["M9", 387.700, 113.120], ["M9", 387.700, 116.320], ["M9", 387.700, 119.520], ["M9", 387.700, 122.720], ["M9", 375.200, 209.920], ["M9", 375.200, 213.120], ["M9", 375.200, 216.320], ["M9", 375.200, 219.520], ["M9", 375.200, 222.720], ["M9", 381.450, 209.920], ["M9", 381.450, 213.120], ["M9", 381.450, 216.320], ["M9", 381.450, 219.520], ["M9", 381.450, 222.720], ["M9", 387.700, 209.920], ["M9", 387.700, 213.120], ["M9", 387.700, 216.320], ["M9", 387.700, 219.520], ["M9", 387.700, 222.720], ["M9", 375.200, 309.920], ["M9", 375.200, 313.120], ["M9", 375.200, 316.320], ["M9", 375.200, 319.520], ["M9", 375.200, 322.720], ["M9", 381.450, 309.920], ["M9", 381.450, 313.120], ["M9", 381.450, 316.320], ["M9", 381.450, 319.520], ["M9", 381.450, 322.720], ["M9", 387.700, 309.920], ["M9", 387.700, 313.120], ["M9", 387.700, 316.320], ["M9", 387.700, 319.520], ["M9", 387.700, 322.720], ["M9", 425.200, 59.920], ["M9", 425.200, 63.120], ["M9", 425.200, 66.320], ["M9", 425.200, 69.520], ["M9", 425.200, 72.720], ["M9", 431.450, 59.920], ["M9", 431.450, 63.120], ["M9", 431.450, 66.320], ["M9", 431.450, 69.520], ["M9", 431.450, 72.720], ["M9", 437.700, 59.920], ["M9", 437.700, 63.120], ["M9", 437.700, 66.320], ["M9", 437.700, 69.520], ["M9", 437.700, 72.720], ["M9", 425.200, 159.920], ["M9", 425.200, 163.120], ["M9", 425.200, 166.320], ["M9", 425.200, 169.520], ["M9", 425.200, 172.720], ["M9", 431.450, 159.920], ["M9", 431.450, 163.120], ["M9", 431.450, 166.320], ["M9", 431.450, 169.520], ["M9", 431.450, 172.720], ["M9", 437.700, 159.920], ["M9", 437.700, 163.120], ["M9", 437.700, 166.320], ["M9", 437.700, 169.520], ["M9", 437.700, 172.720], ["M9", 425.200, 259.920], ["M9", 425.200, 263.120], ["M9", 425.200, 266.320], ["M9", 425.200, 269.520], ["M9", 425.200, 272.720], ["M9", 431.450, 259.920], ["M9", 431.450, 263.120], ["M9", 431.450, 266.320], ["M9", 431.450, 269.520], ["M9", 431.450, 272.720], ["M9", 437.700, 259.920], ["M9", 437.700, 263.120], ["M9", 437.700, 266.320], ["M9", 437.700, 269.520], ["M9", 437.700, 272.720], ["M9", 475.200, 9.920], ["M9", 475.200, 13.120], ["M9", 475.200, 16.320], ["M9", 475.200, 19.520], ["M9", 475.200, 22.720], ["M9", 481.450, 9.920], ["M9", 481.450, 13.120], ["M9", 481.450, 16.320], ["M9", 481.450, 19.520], ["M9", 481.450, 22.720], ["M9", 487.700, 9.920], ["M9", 487.700, 13.120], ["M9", 487.700, 16.320], ["M9", 487.700, 19.520], ["M9", 487.700, 22.720], ["M9", 475.200, 109.920], ["M9", 475.200, 113.120], ["M9", 475.200, 116.320], ["M9", 475.200, 119.520], ["M9", 475.200, 122.720], ["M9", 481.450, 109.920], ["M9", 481.450, 113.120], ["M9", 481.450, 116.320], ["M9", 481.450, 119.520], ["M9", 481.450, 122.720], ["M9", 487.700, 109.920], ["M9", 487.700, 113.120], ["M9", 487.700, 116.320], ["M9", 487.700, 119.520], ["M9", 487.700, 122.720], ["M9", 475.200, 209.920], ["M9", 475.200, 213.120], ["M9", 475.200, 216.320], ["M9", 475.200, 219.520], ["M9", 475.200, 222.720], ["M9", 481.450, 209.920], ["M9", 481.450, 213.120], ["M9", 481.450, 216.320], ["M9", 481.450, 219.520], ["M9", 481.450, 222.720], ["M9", 487.700, 209.920], ["M9", 487.700, 213.120], ["M9", 487.700, 216.320], ["M9", 487.700, 219.520], ["M9", 487.700, 222.720], ["M9", 475.200, 309.920], ["M9", 475.200, 313.120], ["M9", 475.200, 316.320], ["M9", 475.200, 319.520], ["M9", 475.200, 322.720], ["M9", 481.450, 309.920], ["M9", 481.450, 313.120], ["M9", 481.450, 316.320], ["M9", 481.450, 319.520], ["M9", 481.450, 322.720], ["M9", 487.700, 309.920], ["M9", 487.700, 313.120], ["M9", 487.700, 316.320], ["M9", 487.700, 319.520], ["M9", 487.700, 322.720], ["M9", 525.200, 59.920], ["M9", 525.200, 63.120], ["M9", 525.200, 66.320], ["M9", 525.200, 69.520], ["M9", 525.200, 72.720], ["M9", 531.450, 59.920], ["M9", 531.450, 63.120], ["M9", 531.450, 66.320], ["M9", 531.450, 69.520], ["M9", 531.450, 72.720], ["M9", 537.700, 59.920], ["M9", 537.700, 63.120], ["M9", 537.700, 66.320], ["M9", 537.700, 69.520], ["M9", 537.700, 72.720], ["M9", 525.200, 159.920], ["M9", 525.200, 163.120], ["M9", 525.200, 166.320], ["M9", 525.200, 169.520], ["M9", 525.200, 172.720], ["M9", 531.450, 159.920], ["M9", 531.450, 163.120], ["M9", 531.450, 166.320], ["M9", 531.450, 169.520], ["M9", 531.450, 172.720], ["M9", 537.700, 159.920], ["M9", 537.700, 163.120], ["M9", 537.700, 166.320], ["M9", 537.700, 169.520], ["M9", 537.700, 172.720], ["M9", 525.200, 259.920], ["M9", 525.200, 263.120], ["M9", 525.200, 266.320], ["M9", 525.200, 269.520], ["M9", 525.200, 272.720], ["M9", 531.450, 259.920], ["M9", 531.450, 263.120], ["M9", 531.450, 266.320], ["M9", 531.450, 269.520], ["M9", 531.450, 272.720], ["M9", 537.700, 259.920], ["M9", 537.700, 263.120], ["M9", 537.700, 266.320], ["M9", 537.700, 269.520], ["M9", 537.700, 272.720], ["M9", 575.200, 9.920], ["M9", 575.200, 13.120], ["M9", 575.200, 16.320], ["M9", 575.200, 19.520], ["M9", 575.200, 22.720], ["M9", 581.450, 9.920], ["M9", 581.450, 13.120], ["M9", 581.450, 16.320], ["M9", 581.450, 19.520], ["M9", 581.450, 22.720], ["M9", 587.700, 9.920], ["M9", 587.700, 13.120], ["M9", 587.700, 16.320], ["M9", 587.700, 19.520], ["M9", 587.700, 22.720], ["M9", 575.200, 109.920], ["M9", 575.200, 113.120], ["M9", 575.200, 116.320], ["M9", 575.200, 119.520], ["M9", 575.200, 122.720], ["M9", 581.450, 109.920], ["M9", 581.450, 113.120], ["M9", 581.450, 116.320], ["M9", 581.450, 119.520], ["M9", 581.450, 122.720], ["M9", 587.700, 109.920], ["M9", 587.700, 113.120], ["M9", 587.700, 116.320], ["M9", 587.700, 119.520], ["M9", 587.700, 122.720], ["M9", 575.200, 209.920], ["M9", 575.200, 213.120], ["M9", 575.200, 216.320], ["M9", 575.200, 219.520], ["M9", 575.200, 222.720], ["M9", 581.450, 209.920], ["M9", 581.450, 213.120], ["M9", 581.450, 216.320], ["M9", 581.450, 219.520], ["M9", 581.450, 222.720], ["M9", 587.700, 209.920], ["M9", 587.700, 213.120], ["M9", 587.700, 216.320], ["M9", 587.700, 219.520], ["M9", 587.700, 222.720], ["M9", 575.200, 309.920], ["M9", 575.200, 313.120], ["M9", 575.200, 316.320], ["M9", 575.200, 319.520], ["M9", 575.200, 322.720], ["M9", 581.450, 309.920], ["M9", 581.450, 313.120], ["M9", 581.450, 316.320], ["M9", 581.450, 319.520], ["M9", 581.450, 322.720], ["M9", 587.700, 309.920], ["M9", 587.700, 313.120], ["M9", 587.700, 316.320], ["M9", 587.700, 319.520], ["M9", 587.700, 322.720], ["M9", 625.200, 59.920], ["M9", 625.200, 63.120], ["M9", 625.200, 66.320], ["M9", 625.200, 69.520], ["M9", 625.200, 72.720], ["M9", 631.450, 59.920], ["M9", 631.450, 63.120], ["M9", 631.450, 66.320], ["M9", 631.450, 69.520], ["M9", 631.450, 72.720], ["M9", 637.700, 59.920], ["M9", 637.700, 63.120], ["M9", 637.700, 66.320], ["M9", 637.700, 69.520], ["M9", 637.700, 72.720], ["M9", 625.200, 159.920], ["M9", 625.200, 163.120], ["M9", 625.200, 166.320], ["M9", 625.200, 169.520], ["M9", 625.200, 172.720], ["M9", 631.450, 159.920], ["M9", 631.450, 163.120], ["M9", 631.450, 166.320], ["M9", 631.450, 169.520], ["M9", 631.450, 172.720], ["M9", 637.700, 159.920], ["M9", 637.700, 163.120], ["M9", 637.700, 166.320], ["M9", 637.700, 169.520], ["M9", 637.700, 172.720], ["M9", 625.200, 259.920], ["M9", 625.200, 263.120], ["M9", 625.200, 266.320], ["M9", 625.200, 269.520], ["M9", 625.200, 272.720], ["M9", 631.450, 259.920], ["M9", 631.450, 263.120], ["M9", 631.450, 266.320], ["M9", 631.450, 269.520], ["M9", 631.450, 272.720], ["M9", 637.700, 259.920], ["M9", 637.700, 263.120], ["M9", 637.700, 266.320], ["M9", 637.700, 269.520], ["M9", 637.700, 272.720], ["M9", 675.200, 9.920], ["M9", 675.200, 13.120], ["M9", 675.200, 16.320], ["M9", 675.200, 19.520], ["M9", 675.200, 22.720], ["M9", 681.450, 9.920], ["M9", 681.450, 13.120], ["M9", 681.450, 16.320], ["M9", 681.450, 19.520], ["M9", 681.450, 22.720], ["M9", 687.700, 9.920], ["M9", 687.700, 13.120], ["M9", 687.700, 16.320], ["M9", 687.700, 19.520], ["M9", 687.700, 22.720], ["M9", 675.200, 109.920], ["M9", 675.200, 113.120], ["M9", 675.200, 116.320], ["M9", 675.200, 119.520], ["M9", 675.200, 122.720], ["M9", 681.450, 109.920], ["M9", 681.450, 113.120], ["M9", 681.450, 116.320], ["M9", 681.450, 119.520], ["M9", 681.450, 122.720], ["M9", 687.700, 109.920], ["M9", 687.700, 113.120], ["M9", 687.700, 116.320], ["M9", 687.700, 119.520], ["M9", 687.700, 122.720], ["M9", 675.200, 209.920], ["M9", 675.200, 213.120], ["M9", 675.200, 216.320], ["M9", 675.200, 219.520], ["M9", 675.200, 222.720], ["M9", 681.450, 209.920], ["M9", 681.450, 213.120], ["M9", 681.450, 216.320], ["M9", 681.450, 219.520], ["M9", 681.450, 222.720], ["M9", 687.700, 209.920], ["M9", 687.700, 213.120], ["M9", 687.700, 216.320], ["M9", 687.700, 219.520], ["M9", 687.700, 222.720], ["M9", 675.200, 309.920], ["M9", 675.200, 313.120], ["M9", 675.200, 316.320], ["M9", 675.200, 319.520], ["M9", 675.200, 322.720], ["M9", 681.450, 309.920], ["M9", 681.450, 313.120], ["M9", 681.450, 316.320], ["M9", 681.450, 319.520], ["M9", 681.450, 322.720], ["M9", 687.700, 309.920], ["M9", 687.700, 313.120], ["M9", 687.700, 316.320], ["M9", 687.700, 319.520], ["M9", 687.700, 322.720]]
