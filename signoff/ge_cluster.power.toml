# Bump feed points on the cluster's M9 straps, written by flow/ge_cluster/grid.tcl
[power]
sources.VDD = [["M9", 28.103, 9.920], ["M9", 28.103, 13.120], ["M9", 28.103, 16.320], ["M9", 28.103, 19.520], ["M9", 28.103, 22.720], ["M9", 35.246, 9.920], ["M9", 35.246, 13.120], ["M9", 35.246, 16.320], ["M9", 35.246, 19.520], ["M9", 35.246, 22.720], ["M9", 28.103, 109.920], ["M9", 28.103, 113.120], ["M9", 28.103, 116.320], ["M9", 28.103, 119.520], ["M9", 28.103, 122.720], ["M9", 35.246, 109.920], ["M9", 35.246, 113.120], ["M9", 35.246, 116.320], ["M9", 35.246, 119.520], ["M9", 35.246, 122.720], ["M9", 28.103, 209.920], ["M9", 28.103, 213.120], ["M9", 28.103, 216.320], ["M9", 28.103, 219.520], ["M9", 28.103, 222.720], ["M9", 35.246, 209.920], ["M9", 35.246, 213.120], ["M9", 35.246, 216.320], ["M9", 35.246, 219.520], ["M9", 35.246, 222.720], ["M9", 28.103, 309.920], ["M9", 28.103, 313.120], ["M9", 28.103, 316.320], ["M9", 28.103, 319.520], ["M9", 28.103, 322.720], ["M9", 35.246, 309.920], ["M9", 35.246, 313.120], ["M9", 35.246, 316.320], ["M9", 35.246, 319.520], ["M9", 35.246, 322.720], ["M9", 78.104, 59.920], ["M9", 78.104, 63.120], ["M9", 78.104, 66.320], ["M9", 78.104, 69.520], ["M9", 78.104, 72.720], ["M9", 85.247, 59.920], ["M9", 85.247, 63.120], ["M9", 85.247, 66.320], ["M9", 85.247, 69.520], ["M9", 85.247, 72.720], ["M9", 78.104, 159.920], ["M9", 78.104, 163.120], ["M9", 78.104, 166.320], ["M9", 78.104, 169.520], ["M9", 78.104, 172.720], ["M9", 85.247, 159.920], ["M9", 85.247, 163.120], ["M9", 85.247, 166.320], ["M9", 85.247, 169.520], ["M9", 85.247, 172.720], ["M9", 78.104, 259.920], ["M9", 78.104, 263.120], ["M9", 78.104, 266.320], ["M9", 78.104, 269.520], ["M9", 78.104, 272.720], ["M9", 85.247, 259.920], ["M9", 85.247, 263.120], ["M9", 85.247, 266.320], ["M9", 85.247, 269.520], ["M9", 85.247, 272.720], ["M9", 128.105, 9.920], ["M9", 128.105, 13.120], ["M9", 128.105, 16.320], ["M9", 128.105, 19.520], ["M9", 128.105, 22.720], ["M9", 135.248, 9.920], ["M9", 135.248, 13.120], ["M9", 135.248, 16.320], ["M9", 135.248, 19.520], ["M9", 135.248, 22.720], ["M9", 128.105, 109.920], ["M9", 128.105, 113.120], ["M9", 128.105, 116.320], ["M9", 128.105, 119.520], ["M9", 128.105, 122.720], ["M9", 135.248, 109.920], ["M9", 135.248, 113.120], ["M9", 135.248, 116.320], ["M9", 135.248, 119.520], ["M9", 135.248, 122.720], ["M9", 128.105, 209.920], ["M9", 128.105, 213.120], ["M9", 128.105, 216.320], ["M9", 128.105, 219.520], ["M9", 128.105, 222.720], ["M9", 135.248, 209.920], ["M9", 135.248, 213.120], ["M9", 135.248, 216.320], ["M9", 135.248, 219.520], ["M9", 135.248, 222.720], ["M9", 128.105, 309.920], ["M9", 128.105, 313.120], ["M9", 128.105, 316.320], ["M9", 128.105, 319.520], ["M9", 128.105, 322.720], ["M9", 135.248, 309.920], ["M9", 135.248, 313.120], ["M9", 135.248, 316.320], ["M9", 135.248, 319.520], ["M9", 135.248, 322.720], ["M9", 178.106, 59.920], ["M9", 178.106, 63.120], ["M9", 178.106, 66.320], ["M9", 178.106, 69.520], ["M9", 178.106, 72.720], ["M9", 185.249, 59.920], ["M9", 185.249, 63.120], ["M9", 185.249, 66.320], ["M9", 185.249, 69.520], ["M9", 185.249, 72.720], ["M9", 178.106, 159.920], ["M9", 178.106, 163.120], ["M9", 178.106, 166.320], ["M9", 178.106, 169.520], ["M9", 178.106, 172.720], ["M9", 185.249, 159.920], ["M9", 185.249, 163.120], ["M9", 185.249, 166.320], ["M9", 185.249, 169.520], ["M9", 185.249, 172.720], ["M9", 178.106, 259.920], ["M9", 178.106, 263.120], ["M9", 178.106, 266.320], ["M9", 178.106, 269.520], ["M9", 178.106, 272.720], ["M9", 185.249, 259.920], ["M9", 185.249, 263.120], ["M9", 185.249, 266.320], ["M9", 185.249, 269.520], ["M9", 185.249, 272.720], ["M9", 228.107, 9.920], ["M9", 228.107, 13.120], ["M9", 228.107, 16.320], ["M9", 228.107, 19.520], ["M9", 228.107, 22.720], ["M9", 235.250, 9.920], ["M9", 235.250, 13.120], ["M9", 235.250, 16.320], ["M9", 235.250, 19.520], ["M9", 235.250, 22.720], ["M9", 228.107, 109.920], ["M9", 228.107, 113.120], ["M9", 228.107, 116.320], ["M9", 228.107, 119.520], ["M9", 228.107, 122.720], ["M9", 235.250, 109.920], ["M9", 235.250, 113.120], ["M9", 235.250, 116.320], ["M9", 235.250, 119.520], ["M9", 235.250, 122.720], ["M9", 228.107, 209.920], ["M9", 228.107, 213.120], ["M9", 228.107, 216.320], ["M9", 228.107, 219.520], ["M9", 228.107, 222.720], ["M9", 235.250, 209.920], ["M9", 235.250, 213.120], ["M9", 235.250, 216.320], ["M9", 235.250, 219.520], ["M9", 235.250, 222.720], ["M9", 228.107, 309.920], ["M9", 228.107, 313.120], ["M9", 228.107, 316.320], ["M9", 228.107, 319.520], ["M9", 228.107, 322.720], ["M9", 235.250, 309.920], ["M9", 235.250, 313.120], ["M9", 235.250, 316.320], ["M9", 235.250, 319.520], ["M9", 235.250, 322.720], ["M9", 278.108, 59.920], ["M9", 278.108, 63.120], ["M9", 278.108, 66.320], ["M9", 278.108, 69.520], ["M9", 278.108, 72.720], ["M9", 285.251, 59.920], ["M9", 285.251, 63.120], ["M9", 285.251, 66.320], ["M9", 285.251, 69.520], ["M9", 285.251, 72.720], ["M9", 278.108, 159.920], ["M9", 278.108, 163.120], ["M9", 278.108, 166.320], ["M9", 278.108, 169.520], ["M9", 278.108, 172.720], ["M9", 285.251, 159.920], ["M9", 285.251, 163.120], ["M9", 285.251, 166.320], ["M9", 285.251, 169.520], ["M9", 285.251, 172.720], ["M9", 278.108, 259.920], ["M9", 278.108, 263.120], ["M9", 278.108, 266.320], ["M9", 278.108, 269.520], ["M9", 278.108, 272.720], ["M9", 285.251, 259.920], ["M9", 285.251, 263.120], ["M9", 285.251, 266.320], ["M9", 285.251, 269.520], ["M9", 285.251, 272.720], ["M9", 328.109, 9.920], ["M9", 328.109, 13.120], ["M9", 328.109, 16.320], ["M9", 328.109, 19.520], ["M9", 328.109, 22.720], ["M9", 335.252, 9.920], ["M9", 335.252, 13.120], ["M9", 335.252, 16.320], ["M9", 335.252, 19.520], ["M9", 335.252, 22.720], ["M9", 328.109, 109.920], ["M9", 328.109, 113.120], ["M9", 328.109, 116.320], ["M9", 328.109, 119.520], ["M9", 328.109, 122.720], ["M9", 335.252, 109.920], ["M9", 335.252, 113.120], ["M9", 335.252, 116.320], ["M9", 335.252, 119.520], ["M9", 335.252, 122.720], ["M9", 328.109, 209.920], ["M9", 328.109, 213.120], ["M9", 328.109, 216.320], ["M9", 328.109, 219.520], ["M9", 328.109, 222.720], ["M9", 335.252, 209.920], ["M9", 335.252, 213.120], ["M9", 335.252, 216.320], ["M9", 335.252, 219.520], ["M9", 335.252, 222.720], ["M9", 328.109, 309.920], ["M9", 328.109, 313.120], ["M9", 328.109, 316.320], ["M9", 328.109, 319.520], ["M9", 328.109, 322.720], ["M9", 335.252, 309.920], ["M9", 335.252, 313.120], ["M9", 335.252, 316.320], ["M9", 335.252, 319.520], ["M9", 335.252, 322.720], ["M9", 378.110, 59.920], ["M9", 378.110, 63.120], ["M9", 378.110, 66.320], ["M9", 378.110, 69.520], ["M9", 378.110, 72.720], ["M9", 385.253, 59.920], ["M9", 385.253, 63.120], ["M9", 385.253, 66.320], ["M9", 385.253, 69.520], ["M9", 385.253, 72.720], ["M9", 378.110, 159.920], ["M9", 378.110, 163.120], ["M9", 378.110, 166.320], ["M9", 378.110, 169.520], ["M9", 378.110, 172.720], ["M9", 385.253, 159.920], ["M9", 385.253, 163.120], ["M9", 385.253, 166.320], ["M9", 385.253, 169.520], ["M9", 385.253, 172.720], ["M9", 378.110, 259.920], ["M9", 378.110, 263.120], ["M9", 378.110, 266.320], ["M9", 378.110, 269.520], ["M9", 378.110, 272.720], ["M9", 385.253, 259.920], ["M9", 385.253, 263.120], ["M9", 385.253, 266.320], ["M9", 385.253, 269.520], ["M9", 385.253, 272.720], ["M9", 428.111, 9.920], ["M9", 428.111, 13.120], ["M9", 428.111, 16.320], ["M9", 428.111, 19.520], ["M9", 428.111, 22.720], ["M9", 435.254, 9.920], ["M9", 435.254, 13.120], ["M9", 435.254, 16.320], ["M9", 435.254, 19.520], ["M9", 435.254, 22.720], ["M9", 428.111, 109.920], ["M9", 428.111, 113.120], ["M9", 428.111, 116.320], ["M9", 428.111, 119.520], ["M9", 428.111, 122.720], ["M9", 435.254, 109.920], ["M9", 435.254, 113.120], ["M9", 435.254, 116.320], ["M9", 435.254, 119.520], ["M9", 435.254, 122.720], ["M9", 428.111, 209.920], ["M9", 428.111, 213.120], ["M9", 428.111, 216.320], ["M9", 428.111, 219.520], ["M9", 428.111, 222.720], ["M9", 435.254, 209.920], ["M9", 435.254, 213.120], ["M9", 435.254, 216.320], ["M9", 435.254, 219.520], ["M9", 435.254, 222.720], ["M9", 428.111, 309.920], ["M9", 428.111, 313.120], ["M9", 428.111, 316.320], ["M9", 428.111, 319.520], ["M9", 428.111, 322.720], ["M9", 435.254, 309.920], ["M9", 435.254, 313.120], ["M9", 435.254, 316.320], ["M9", 435.254, 319.520], ["M9", 435.254, 322.720], ["M9", 478.112, 59.920], ["M9", 478.112, 63.120], ["M9", 478.112, 66.320], ["M9", 478.112, 69.520], ["M9", 478.112, 72.720], ["M9", 485.255, 59.920], ["M9", 485.255, 63.120], ["M9", 485.255, 66.320], ["M9", 485.255, 69.520], ["M9", 485.255, 72.720], ["M9", 478.112, 159.920], ["M9", 478.112, 163.120], ["M9", 478.112, 166.320], ["M9", 478.112, 169.520], ["M9", 478.112, 172.720], ["M9", 485.255, 159.920], ["M9", 485.255, 163.120], ["M9", 485.255, 166.320], ["M9", 485.255, 169.520], ["M9", 485.255, 172.720], ["M9", 478.112, 259.920], ["M9", 478.112, 263.120], ["M9", 478.112, 266.320], ["M9", 478.112, 269.520], ["M9", 478.112, 272.720], ["M9", 485.255, 259.920], ["M9", 485.255, 263.120], ["M9", 485.255, 266.320], ["M9", 485.255, 269.520], ["M9", 485.255, 272.720], ["M9", 528.113, 9.920], ["M9", 528.113, 13.120], ["M9", 528.113, 16.320], ["M9", 528.113, 19.520], ["M9", 528.113, 22.720], ["M9", 535.256, 9.920], ["M9", 535.256, 13.120], ["M9", 535.256, 16.320], ["M9", 535.256, 19.520], ["M9", 535.256, 22.720], ["M9", 528.113, 109.920], ["M9", 528.113, 113.120], ["M9", 528.113, 116.320], ["M9", 528.113, 119.520], ["M9", 528.113, 122.720], ["M9", 535.256, 109.920], ["M9", 535.256, 113.120], ["M9", 535.256, 116.320], ["M9", 535.256, 119.520], ["M9", 535.256, 122.720], ["M9", 528.113, 209.920], ["M9", 528.113, 213.120], ["M9", 528.113, 216.320], ["M9", 528.113, 219.520], ["M9", 528.113, 222.720], ["M9", 535.256, 209.920], ["M9", 535.256, 213.120], ["M9", 535.256, 216.320], ["M9", 535.256, 219.520], ["M9", 535.256, 222.720], ["M9", 528.113, 309.920], ["M9", 528.113, 313.120], ["M9", 528.113, 316.320], ["M9", 528.113, 319.520], ["M9", 528.113, 322.720], ["M9", 535.256, 309.920], ["M9", 535.256, 313.120], ["M9", 535.256, 316.320], ["M9", 535.256, 319.520], ["M9", 535.256, 322.720], ["M9", 578.114, 59.920], ["M9", 578.114, 63.120], ["M9", 578.114, 66.320], ["M9", 578.114, 69.520], ["M9", 578.114, 72.720], ["M9", 585.257, 59.920], ["M9", 585.257, 63.120], ["M9", 585.257, 66.320], ["M9", 585.257, 69.520], ["M9", 585.257, 72.720], ["M9", 578.114, 159.920], ["M9", 578.114, 163.120], ["M9", 578.114, 166.320], ["M9", 578.114, 169.520], ["M9", 578.114, 172.720], ["M9", 585.257, 159.920], ["M9", 585.257, 163.120], ["M9", 585.257, 166.320], ["M9", 585.257, 169.520], ["M9", 585.257, 172.720], ["M9", 578.114, 259.920], ["M9", 578.114, 263.120], ["M9", 578.114, 266.320], ["M9", 578.114, 269.520], ["M9", 578.114, 272.720], ["M9", 585.257, 259.920], ["M9", 585.257, 263.120], ["M9", 585.257, 266.320], ["M9", 585.257, 269.520], ["M9", 585.257, 272.720], ["M9", 628.115, 9.920], ["M9", 628.115, 13.120], ["M9", 628.115, 16.320], ["M9", 628.115, 19.520], ["M9", 628.115, 22.720], ["M9", 635.258, 9.920], ["M9", 635.258, 13.120], ["M9", 635.258, 16.320], ["M9", 635.258, 19.520], ["M9", 635.258, 22.720], ["M9", 628.115, 109.920], ["M9", 628.115, 113.120], ["M9", 628.115, 116.320], ["M9", 628.115, 119.520], ["M9", 628.115, 122.720], ["M9", 635.258, 109.920], ["M9", 635.258, 113.120], ["M9", 635.258, 116.320], ["M9", 635.258, 119.520], ["M9", 635.258, 122.720], ["M9", 628.115, 209.920], ["M9", 628.115, 213.120], ["M9", 628.115, 216.320], ["M9", 628.115, 219.520], ["M9", 628.115, 222.720], ["M9", 635.258, 209.920], ["M9", 635.258, 213.120], ["M9", 635.258, 216.320], ["M9", 635.258, 219.520], ["M9", 635.258, 222.720], ["M9", 628.115, 309.920], ["M9", 628.115, 313.120], ["M9", 628.115, 316.320], ["M9", 628.115, 319.520], ["M9", 628.115, 322.720], ["M9", 635.258, 309.920], ["M9", 635.258, 313.120], ["M9", 635.258, 316.320], ["M9", 635.258, 319.520], ["M9", 635.258, 322.720], ["M9", 678.116, 59.920], ["M9", 678.116, 63.120], ["M9", 678.116, 66.320], ["M9", 678.116, 69.520], ["M9", 678.116, 72.720], ["M9", 685.259, 59.920], ["M9", 685.259, 63.120], ["M9", 685.259, 66.320], ["M9", 685.259, 69.520], ["M9", 685.259, 72.720], ["M9", 678.116, 159.920], ["M9", 678.116, 163.120], ["M9", 678.116, 166.320], ["M9", 678.116, 169.520], ["M9", 678.116, 172.720], ["M9", 685.259, 159.920], ["M9", 685.259, 163.120], ["M9", 685.259, 166.320], ["M9", 685.259, 169.520], ["M9", 685.259, 172.720], ["M9", 678.116, 259.920], ["M9", 678.116, 263.120], ["M9", 678.116, 266.320], ["M9", 678.116, 269.520], ["M9", 678.116, 272.720], ["M9", 685.259, 259.920], ["M9", 685.259, 263.120], ["M9", 685.259, 266.320], ["M9", 685.259, 269.520], ["M9", 685.259, 272.720]]
sources.VSS = [["M9", 24.531, 59.920], ["M9", 24.531, 63.120], ["M9", 24.531, 66.320], ["M9", 24.531, 69.520], ["M9", 24.531, 72.720], ["M9", 31.674, 59.920], ["M9", 31.674, 63.120], ["M9", 31.674, 66.320], ["M9", 31.674, 69.520], ["M9", 31.674, 72.720], ["M9", 24.531, 159.920], ["M9", 24.531, 163.120], ["M9", 24.531, 166.320], ["M9", 24.531, 169.520], ["M9", 24.531, 172.720], ["M9", 31.674, 159.920], ["M9", 31.674, 163.120], ["M9", 31.674, 166.320], ["M9", 31.674, 169.520], ["M9", 31.674, 172.720], ["M9", 24.531, 259.920], ["M9", 24.531, 263.120], ["M9", 24.531, 266.320], ["M9", 24.531, 269.520], ["M9", 24.531, 272.720], ["M9", 31.674, 259.920], ["M9", 31.674, 263.120], ["M9", 31.674, 266.320], ["M9", 31.674, 269.520], ["M9", 31.674, 272.720], ["M9", 74.532, 9.920], ["M9", 74.532, 13.120], ["M9", 74.532, 16.320], ["M9", 74.532, 19.520], ["M9", 74.532, 22.720], ["M9", 81.675, 9.920], ["M9", 81.675, 13.120], ["M9", 81.675, 16.320], ["M9", 81.675, 19.520], ["M9", 81.675, 22.720], ["M9", 74.532, 109.920], ["M9", 74.532, 113.120], ["M9", 74.532, 116.320], ["M9", 74.532, 119.520], ["M9", 74.532, 122.720], ["M9", 81.675, 109.920], ["M9", 81.675, 113.120], ["M9", 81.675, 116.320], ["M9", 81.675, 119.520], ["M9", 81.675, 122.720], ["M9", 74.532, 209.920], ["M9", 74.532, 213.120], ["M9", 74.532, 216.320], ["M9", 74.532, 219.520], ["M9", 74.532, 222.720], ["M9", 81.675, 209.920], ["M9", 81.675, 213.120], ["M9", 81.675, 216.320], ["M9", 81.675, 219.520], ["M9", 81.675, 222.720], ["M9", 74.532, 309.920], ["M9", 74.532, 313.120], ["M9", 74.532, 316.320], ["M9", 74.532, 319.520], ["M9", 74.532, 322.720], ["M9", 81.675, 309.920], ["M9", 81.675, 313.120], ["M9", 81.675, 316.320], ["M9", 81.675, 319.520], ["M9", 81.675, 322.720], ["M9", 124.533, 59.920], ["M9", 124.533, 63.120], ["M9", 124.533, 66.320], ["M9", 124.533, 69.520], ["M9", 124.533, 72.720], ["M9", 131.676, 59.920], ["M9", 131.676, 63.120], ["M9", 131.676, 66.320], ["M9", 131.676, 69.520], ["M9", 131.676, 72.720], ["M9", 124.533, 159.920], ["M9", 124.533, 163.120], ["M9", 124.533, 166.320], ["M9", 124.533, 169.520], ["M9", 124.533, 172.720], ["M9", 131.676, 159.920], ["M9", 131.676, 163.120], ["M9", 131.676, 166.320], ["M9", 131.676, 169.520], ["M9", 131.676, 172.720], ["M9", 124.533, 259.920], ["M9", 124.533, 263.120], ["M9", 124.533, 266.320], ["M9", 124.533, 269.520], ["M9", 124.533, 272.720], ["M9", 131.676, 259.920], ["M9", 131.676, 263.120], ["M9", 131.676, 266.320], ["M9", 131.676, 269.520], ["M9", 131.676, 272.720], ["M9", 174.534, 9.920], ["M9", 174.534, 13.120], ["M9", 174.534, 16.320], ["M9", 174.534, 19.520], ["M9", 174.534, 22.720], ["M9", 181.677, 9.920], ["M9", 181.677, 13.120], ["M9", 181.677, 16.320], ["M9", 181.677, 19.520], ["M9", 181.677, 22.720], ["M9", 174.534, 109.920], ["M9", 174.534, 113.120], ["M9", 174.534, 116.320], ["M9", 174.534, 119.520], ["M9", 174.534, 122.720], ["M9", 181.677, 109.920], ["M9", 181.677, 113.120], ["M9", 181.677, 116.320], ["M9", 181.677, 119.520], ["M9", 181.677, 122.720], ["M9", 174.534, 209.920], ["M9", 174.534, 213.120], ["M9", 174.534, 216.320], ["M9", 174.534, 219.520], ["M9", 174.534, 222.720], ["M9", 181.677, 209.920], ["M9", 181.677, 213.120], ["M9", 181.677, 216.320], ["M9", 181.677, 219.520], ["M9", 181.677, 222.720], ["M9", 174.534, 309.920], ["M9", 174.534, 313.120], ["M9", 174.534, 316.320], ["M9", 174.534, 319.520], ["M9", 174.534, 322.720], ["M9", 181.677, 309.920], ["M9", 181.677, 313.120], ["M9", 181.677, 316.320], ["M9", 181.677, 319.520], ["M9", 181.677, 322.720], ["M9", 224.535, 59.920], ["M9", 224.535, 63.120], ["M9", 224.535, 66.320], ["M9", 224.535, 69.520], ["M9", 224.535, 72.720], ["M9", 231.678, 59.920], ["M9", 231.678, 63.120], ["M9", 231.678, 66.320], ["M9", 231.678, 69.520], ["M9", 231.678, 72.720], ["M9", 224.535, 159.920], ["M9", 224.535, 163.120], ["M9", 224.535, 166.320], ["M9", 224.535, 169.520], ["M9", 224.535, 172.720], ["M9", 231.678, 159.920], ["M9", 231.678, 163.120], ["M9", 231.678, 166.320], ["M9", 231.678, 169.520], ["M9", 231.678, 172.720], ["M9", 224.535, 259.920], ["M9", 224.535, 263.120], ["M9", 224.535, 266.320], ["M9", 224.535, 269.520], ["M9", 224.535, 272.720], ["M9", 231.678, 259.920], ["M9", 231.678, 263.120], ["M9", 231.678, 266.320], ["M9", 231.678, 269.520], ["M9", 231.678, 272.720], ["M9", 274.536, 9.920], ["M9", 274.536, 13.120], ["M9", 274.536, 16.320], ["M9", 274.536, 19.520], ["M9", 274.536, 22.720], ["M9", 281.679, 9.920], ["M9", 281.679, 13.120], ["M9", 281.679, 16.320], ["M9", 281.679, 19.520], ["M9", 281.679, 22.720], ["M9", 274.536, 109.920], ["M9", 274.536, 113.120], ["M9", 274.536, 116.320], ["M9", 274.536, 119.520], ["M9", 274.536, 122.720], ["M9", 281.679, 109.920], ["M9", 281.679, 113.120], ["M9", 281.679, 116.320], ["M9", 281.679, 119.520], ["M9", 281.679, 122.720], ["M9", 274.536, 209.920], ["M9", 274.536, 213.120], ["M9", 274.536, 216.320], ["M9", 274.536, 219.520], ["M9", 274.536, 222.720], ["M9", 281.679, 209.920], ["M9", 281.679, 213.120], ["M9", 281.679, 216.320], ["M9", 281.679, 219.520], ["M9", 281.679, 222.720], ["M9", 274.536, 309.920], ["M9", 274.536, 313.120], ["M9", 274.536, 316.320], ["M9", 274.536, 319.520], ["M9", 274.536, 322.720], ["M9", 281.679, 309.920], ["M9", 281.679, 313.120], ["M9", 281.679, 316.320], ["M9", 281.679, 319.520], ["M9", 281.679, 322.720], ["M9", 324.537, 59.920], ["M9", 324.537, 63.120], ["M9", 324.537, 66.320], ["M9", 324.537, 69.520], ["M9", 324.537, 72.720], ["M9", 331.680, 59.920], ["M9", 331.680, 63.120], ["M9", 331.680, 66.320], ["M9", 331.680, 69.520], ["M9", 331.680, 72.720], ["M9", 324.537, 159.920], ["M9", 324.537, 163.120], ["M9", 324.537, 166.320], ["M9", 324.537, 169.520], ["M9", 324.537, 172.720], ["M9", 331.680, 159.920], ["M9", 331.680, 163.120], ["M9", 331.680, 166.320], ["M9", 331.680, 169.520], ["M9", 331.680, 172.720], ["M9", 324.537, 259.920], ["M9", 324.537, 263.120], ["M9", 324.537, 266.320], ["M9", 324.537, 269.520], ["M9", 324.537, 272.720], ["M9", 331.680, 259.920], ["M9", 331.680, 263.120], ["M9", 331.680, 266.320], ["M9", 331.680, 269.520], ["M9", 331.680, 272.720], ["M9", 374.538, 9.920], ["M9", 374.538, 13.120], ["M9", 374.538, 16.320], ["M9", 374.538, 19.520], ["M9", 374.538, 22.720], ["M9", 381.681, 9.920], ["M9", 381.681, 13.120], ["M9", 381.681, 16.320], ["M9", 381.681, 19.520], ["M9", 381.681, 22.720], ["M9", 374.538, 109.920], ["M9", 374.538, 113.120], ["M9", 374.538, 116.320], ["M9", 374.538, 119.520], ["M9", 374.538, 122.720], ["M9", 381.681, 109.920], ["M9", 381.681, 113.120], ["M9", 381.681, 116.320], ["M9", 381.681, 119.520], ["M9", 381.681, 122.720], ["M9", 374.538, 209.920], ["M9", 374.538, 213.120], ["M9", 374.538, 216.320], ["M9", 374.538, 219.520], ["M9", 374.538, 222.720], ["M9", 381.681, 209.920], ["M9", 381.681, 213.120], ["M9", 381.681, 216.320], ["M9", 381.681, 219.520], ["M9", 381.681, 222.720], ["M9", 374.538, 309.920], ["M9", 374.538, 313.120], ["M9", 374.538, 316.320], ["M9", 374.538, 319.520], ["M9", 374.538, 322.720], ["M9", 381.681, 309.920], ["M9", 381.681, 313.120], ["M9", 381.681, 316.320], ["M9", 381.681, 319.520], ["M9", 381.681, 322.720], ["M9", 424.539, 59.920], ["M9", 424.539, 63.120], ["M9", 424.539, 66.320], ["M9", 424.539, 69.520], ["M9", 424.539, 72.720], ["M9", 431.682, 59.920], ["M9", 431.682, 63.120], ["M9", 431.682, 66.320], ["M9", 431.682, 69.520], ["M9", 431.682, 72.720], ["M9", 424.539, 159.920], ["M9", 424.539, 163.120], ["M9", 424.539, 166.320], ["M9", 424.539, 169.520], ["M9", 424.539, 172.720], ["M9", 431.682, 159.920], ["M9", 431.682, 163.120], ["M9", 431.682, 166.320], ["M9", 431.682, 169.520], ["M9", 431.682, 172.720], ["M9", 424.539, 259.920], ["M9", 424.539, 263.120], ["M9", 424.539, 266.320], ["M9", 424.539, 269.520], ["M9", 424.539, 272.720], ["M9", 431.682, 259.920], ["M9", 431.682, 263.120], ["M9", 431.682, 266.320], ["M9", 431.682, 269.520], ["M9", 431.682, 272.720], ["M9", 474.540, 9.920], ["M9", 474.540, 13.120], ["M9", 474.540, 16.320], ["M9", 474.540, 19.520], ["M9", 474.540, 22.720], ["M9", 481.683, 9.920], ["M9", 481.683, 13.120], ["M9", 481.683, 16.320], ["M9", 481.683, 19.520], ["M9", 481.683, 22.720], ["M9", 474.540, 109.920], ["M9", 474.540, 113.120], ["M9", 474.540, 116.320], ["M9", 474.540, 119.520], ["M9", 474.540, 122.720], ["M9", 481.683, 109.920], ["M9", 481.683, 113.120], ["M9", 481.683, 116.320], ["M9", 481.683, 119.520], ["M9", 481.683, 122.720], ["M9", 474.540, 209.920], ["M9", 474.540, 213.120], ["M9", 474.540, 216.320], ["M9", 474.540, 219.520], ["M9", 474.540, 222.720], ["M9", 481.683, 209.920], ["M9", 481.683, 213.120], ["M9", 481.683, 216.320], ["M9", 481.683, 219.520], ["M9", 481.683, 222.720], ["M9", 474.540, 309.920], ["M9", 474.540, 313.120], ["M9", 474.540, 316.320], ["M9", 474.540, 319.520], ["M9", 474.540, 322.720], ["M9", 481.683, 309.920], ["M9", 481.683, 313.120], ["M9", 481.683, 316.320], ["M9", 481.683, 319.520], ["M9", 481.683, 322.720], ["M9", 524.541, 59.920], ["M9", 524.541, 63.120], ["M9", 524.541, 66.320], ["M9", 524.541, 69.520], ["M9", 524.541, 72.720], ["M9", 531.684, 59.920], ["M9", 531.684, 63.120], ["M9", 531.684, 66.320], ["M9", 531.684, 69.520], ["M9", 531.684, 72.720], ["M9", 524.541, 159.920], ["M9", 524.541, 163.120], ["M9", 524.541, 166.320], ["M9", 524.541, 169.520], ["M9", 524.541, 172.720], ["M9", 531.684, 159.920], ["M9", 531.684, 163.120], ["M9", 531.684, 166.320], ["M9", 531.684, 169.520], ["M9", 531.684, 172.720], ["M9", 524.541, 259.920], ["M9", 524.541, 263.120], ["M9", 524.541, 266.320], ["M9", 524.541, 269.520], ["M9", 524.541, 272.720], ["M9", 531.684, 259.920], ["M9", 531.684, 263.120], ["M9", 531.684, 266.320], ["M9", 531.684, 269.520], ["M9", 531.684, 272.720], ["M9", 574.542, 9.920], ["M9", 574.542, 13.120], ["M9", 574.542, 16.320], ["M9", 574.542, 19.520], ["M9", 574.542, 22.720], ["M9", 581.685, 9.920], ["M9", 581.685, 13.120], ["M9", 581.685, 16.320], ["M9", 581.685, 19.520], ["M9", 581.685, 22.720], ["M9", 574.542, 109.920], ["M9", 574.542, 113.120], ["M9", 574.542, 116.320], ["M9", 574.542, 119.520], ["M9", 574.542, 122.720], ["M9", 581.685, 109.920], ["M9", 581.685, 113.120], ["M9", 581.685, 116.320], ["M9", 581.685, 119.520], ["M9", 581.685, 122.720], ["M9", 574.542, 209.920], ["M9", 574.542, 213.120], ["M9", 574.542, 216.320], ["M9", 574.542, 219.520], ["M9", 574.542, 222.720], ["M9", 581.685, 209.920], ["M9", 581.685, 213.120], ["M9", 581.685, 216.320], ["M9", 581.685, 219.520], ["M9", 581.685, 222.720], ["M9", 574.542, 309.920], ["M9", 574.542, 313.120], ["M9", 574.542, 316.320], ["M9", 574.542, 319.520], ["M9", 574.542, 322.720], ["M9", 581.685, 309.920], ["M9", 581.685, 313.120], ["M9", 581.685, 316.320], ["M9", 581.685, 319.520], ["M9", 581.685, 322.720], ["M9", 624.543, 59.920], ["M9", 624.543, 63.120], ["M9", 624.543, 66.320], ["M9", 624.543, 69.520], ["M9", 624.543, 72.720], ["M9", 631.686, 59.920], ["M9", 631.686, 63.120], ["M9", 631.686, 66.320], ["M9", 631.686, 69.520], ["M9", 631.686, 72.720], ["M9", 624.543, 159.920], ["M9", 624.543, 163.120], ["M9", 624.543, 166.320], ["M9", 624.543, 169.520], ["M9", 624.543, 172.720], ["M9", 631.686, 159.920], ["M9", 631.686, 163.120], ["M9", 631.686, 166.320], ["M9", 631.686, 169.520], ["M9", 631.686, 172.720], ["M9", 624.543, 259.920], ["M9", 624.543, 263.120], ["M9", 624.543, 266.320], ["M9", 624.543, 269.520], ["M9", 624.543, 272.720], ["M9", 631.686, 259.920], ["M9", 631.686, 263.120], ["M9", 631.686, 266.320], ["M9", 631.686, 269.520], ["M9", 631.686, 272.720], ["M9", 674.544, 9.920], ["M9", 674.544, 13.120], ["M9", 674.544, 16.320], ["M9", 674.544, 19.520], ["M9", 674.544, 22.720], ["M9", 681.687, 9.920], ["M9", 681.687, 13.120], ["M9", 681.687, 16.320], ["M9", 681.687, 19.520], ["M9", 681.687, 22.720], ["M9", 674.544, 109.920], ["M9", 674.544, 113.120], ["M9", 674.544, 116.320], ["M9", 674.544, 119.520], ["M9", 674.544, 122.720], ["M9", 681.687, 109.920], ["M9", 681.687, 113.120], ["M9", 681.687, 116.320], ["M9", 681.687, 119.520], ["M9", 681.687, 122.720], ["M9", 674.544, 209.920], ["M9", 674.544, 213.120], ["M9", 674.544, 216.320], ["M9", 674.544, 219.520], ["M9", 674.544, 222.720], ["M9", 681.687, 209.920], ["M9", 681.687, 213.120], ["M9", 681.687, 216.320], ["M9", 681.687, 219.520], ["M9", 681.687, 222.720], ["M9", 674.544, 309.920], ["M9", 674.544, 313.120], ["M9", 674.544, 316.320], ["M9", 674.544, 319.520], ["M9", 674.544, 322.720], ["M9", 681.687, 309.920], ["M9", 681.687, 313.120], ["M9", 681.687, 316.320], ["M9", 681.687, 319.520], ["M9", 681.687, 322.720]]
