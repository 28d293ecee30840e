# Via stacks of the cluster's M8 straps on the tile's M5 straps, written by flow/ge_tile/grid.tcl
[power]
sources.VDD = [["M5", 166.320, 5.720], ["M5", 166.320, 16.600], ["M5", 166.320, 27.480], ["M5", 166.320, 38.360], ["M5", 166.320, 49.240], ["M5", 166.320, 60.120], ["M5", 166.320, 71.000], ["M5", 166.320, 81.880], ["M5", 166.320, 92.760], ["M5", 166.320, 103.640], ["M5", 166.320, 114.520], ["M5", 166.320, 125.400], ["M5", 162.000, 5.720], ["M5", 162.000, 16.600], ["M5", 162.000, 27.480], ["M5", 162.000, 38.360], ["M5", 162.000, 49.240], ["M5", 162.000, 60.120], ["M5", 162.000, 71.000], ["M5", 162.000, 81.880], ["M5", 162.000, 92.760], ["M5", 162.000, 103.640], ["M5", 162.000, 114.520], ["M5", 162.000, 125.400], ["M5", 157.680, 5.720], ["M5", 157.680, 16.600], ["M5", 157.680, 27.480], ["M5", 157.680, 38.360], ["M5", 157.680, 49.240], ["M5", 157.680, 60.120], ["M5", 157.680, 71.000], ["M5", 157.680, 81.880], ["M5", 157.680, 92.760], ["M5", 157.680, 103.640], ["M5", 157.680, 114.520], ["M5", 157.680, 125.400], ["M5", 153.360, 5.720], ["M5", 153.360, 16.600], ["M5", 153.360, 27.480], ["M5", 153.360, 38.360], ["M5", 153.360, 49.240], ["M5", 153.360, 60.120], ["M5", 153.360, 71.000], ["M5", 153.360, 81.880], ["M5", 153.360, 92.760], ["M5", 153.360, 103.640], ["M5", 153.360, 114.520], ["M5", 153.360, 125.400], ["M5", 149.040, 5.720], ["M5", 149.040, 16.600], ["M5", 149.040, 27.480], ["M5", 149.040, 38.360], ["M5", 149.040, 49.240], ["M5", 149.040, 60.120], ["M5", 149.040, 71.000], ["M5", 149.040, 81.880], ["M5", 149.040, 92.760], ["M5", 149.040, 103.640], ["M5", 149.040, 114.520], ["M5", 149.040, 125.400], ["M5", 144.720, 5.720], ["M5", 144.720, 16.600], ["M5", 144.720, 27.480], ["M5", 144.720, 38.360], ["M5", 144.720, 49.240], ["M5", 144.720, 60.120], ["M5", 144.720, 71.000], ["M5", 144.720, 81.880], ["M5", 144.720, 92.760], ["M5", 144.720, 103.640], ["M5", 144.720, 114.520], ["M5", 144.720, 125.400], ["M5", 140.400, 5.720], ["M5", 140.400, 16.600], ["M5", 140.400, 27.480], ["M5", 140.400, 38.360], ["M5", 140.400, 49.240], ["M5", 140.400, 60.120], ["M5", 140.400, 71.000], ["M5", 140.400, 81.880], ["M5", 140.400, 92.760], ["M5", 140.400, 103.640], ["M5", 140.400, 114.520], ["M5", 140.400, 125.400], ["M5", 136.080, 5.720], ["M5", 136.080, 16.600], ["M5", 136.080, 27.480], ["M5", 136.080, 38.360], ["M5", 136.080, 49.240], ["M5", 136.080, 60.120], ["M5", 136.080, 71.000], ["M5", 136.080, 81.880], ["M5", 136.080, 92.760], ["M5", 136.080, 103.640], ["M5", 136.080, 114.520], ["M5", 136.080, 125.400], ["M5", 131.760, 5.720], ["M5", 131.760, 16.600], ["M5", 131.760, 27.480], ["M5", 131.760, 38.360], ["M5", 131.760, 49.240], ["M5", 131.760, 60.120], ["M5", 131.760, 71.000], ["M5", 131.760, 81.880], ["M5", 131.760, 92.760], ["M5", 131.760, 103.640], ["M5", 131.760, 114.520], ["M5", 131.760, 125.400], ["M5", 127.440, 5.720], ["M5", 127.440, 16.600], ["M5", 127.440, 27.480], ["M5", 127.440, 38.360], ["M5", 127.440, 49.240], ["M5", 127.440, 60.120], ["M5", 127.440, 71.000], ["M5", 127.440, 81.880], ["M5", 127.440, 92.760], ["M5", 127.440, 103.640], ["M5", 127.440, 114.520], ["M5", 127.440, 125.400], ["M5", 123.120, 5.720], ["M5", 123.120, 16.600], ["M5", 123.120, 27.480], ["M5", 123.120, 38.360], ["M5", 123.120, 49.240], ["M5", 123.120, 60.120], ["M5", 123.120, 71.000], ["M5", 123.120, 81.880], ["M5", 123.120, 92.760], ["M5", 123.120, 103.640], ["M5", 123.120, 114.520], ["M5", 123.120, 125.400], ["M5", 118.800, 5.720], ["M5", 118.800, 16.600], ["M5", 118.800, 27.480], ["M5", 118.800, 38.360], ["M5", 118.800, 49.240], ["M5", 118.800, 60.120], ["M5", 118.800, 71.000], ["M5", 118.800, 81.880], ["M5", 118.800, 92.760], ["M5", 118.800, 103.640], ["M5", 118.800, 114.520], ["M5", 118.800, 125.400], ["M5", 114.480, 5.720], ["M5", 114.480, 16.600], ["M5", 114.480, 27.480], ["M5", 114.480, 38.360], ["M5", 114.480, 49.240], ["M5", 114.480, 60.120], ["M5", 114.480, 71.000], ["M5", 114.480, 81.880], ["M5", 114.480, 92.760], ["M5", 114.480, 103.640], ["M5", 114.480, 114.520], ["M5", 114.480, 125.400], ["M5", 110.160, 5.720], ["M5", 110.160, 16.600], ["M5", 110.160, 27.480], ["M5", 110.160, 38.360], ["M5", 110.160, 49.240], ["M5", 110.160, 60.120], ["M5", 110.160, 71.000], ["M5", 110.160, 81.880], ["M5", 110.160, 92.760], ["M5", 110.160, 103.640], ["M5", 110.160, 114.520], ["M5", 110.160, 125.400], ["M5", 105.840, 5.720], ["M5", 105.840, 16.600], ["M5", 105.840, 27.480], ["M5", 105.840, 38.360], ["M5", 105.840, 49.240], ["M5", 105.840, 60.120], ["M5", 105.840, 71.000], ["M5", 105.840, 81.880], ["M5", 105.840, 92.760], ["M5", 105.840, 103.640], ["M5", 105.840, 114.520], ["M5", 105.840, 125.400], ["M5", 101.520, 5.720], ["M5", 101.520, 16.600], ["M5", 101.520, 27.480], ["M5", 101.520, 38.360], ["M5", 101.520, 49.240], ["M5", 101.520, 60.120], ["M5", 101.520, 71.000], ["M5", 101.520, 81.880], ["M5", 101.520, 92.760], ["M5", 101.520, 103.640], ["M5", 101.520, 114.520], ["M5", 101.520, 125.400], ["M5", 97.200, 5.720], ["M5", 97.200, 16.600], ["M5", 97.200, 27.480], ["M5", 97.200, 38.360], ["M5", 97.200, 49.240], ["M5", 97.200, 60.120], ["M5", 97.200, 71.000], ["M5", 97.200, 81.880], ["M5", 97.200, 92.760], ["M5", 97.200, 103.640], ["M5", 97.200, 114.520], ["M5", 97.200, 125.400], ["M5", 92.880, 5.720], ["M5", 92.880, 16.600], ["M5", 92.880, 27.480], ["M5", 92.880, 38.360], ["M5", 92.880, 49.240], ["M5", 92.880, 60.120], ["M5", 92.880, 71.000], ["M5", 92.880, 81.880], ["M5", 92.880, 92.760], ["M5", 92.880, 103.640], ["M5", 92.880, 114.520], ["M5", 92.880, 125.400], ["M5", 88.560, 5.720], ["M5", 88.560, 16.600], ["M5", 88.560, 27.480], ["M5", 88.560, 38.360], ["M5", 88.560, 49.240], ["M5", 88.560, 60.120], ["M5", 88.560, 71.000], ["M5", 88.560, 81.880], ["M5", 88.560, 92.760], ["M5", 88.560, 103.640], ["M5", 88.560, 114.520], ["M5", 88.560, 125.400], ["M5", 84.240, 5.720], ["M5", 84.240, 16.600], ["M5", 84.240, 27.480], ["M5", 84.240, 38.360], ["M5", 84.240, 49.240], ["M5", 84.240, 60.120], ["M5", 84.240, 71.000], ["M5", 84.240, 81.880], ["M5", 84.240, 92.760], ["M5", 84.240, 103.640], ["M5", 84.240, 114.520], ["M5", 84.240, 125.400], ["M5", 79.920, 5.720], ["M5", 79.920, 16.600], ["M5", 79.920, 27.480], ["M5", 79.920, 38.360], ["M5", 79.920, 49.240], ["M5", 79.920, 60.120], ["M5", 79.920, 71.000], ["M5", 79.920, 81.880], ["M5", 79.920, 92.760], ["M5", 79.920, 103.640], ["M5", 79.920, 114.520], ["M5", 79.920, 125.400], ["M5", 75.600, 5.720], ["M5", 75.600, 16.600], ["M5", 75.600, 27.480], ["M5", 75.600, 38.360], ["M5", 75.600, 49.240], ["M5", 75.600, 60.120], ["M5", 75.600, 71.000], ["M5", 75.600, 81.880], ["M5", 75.600, 92.760], ["M5", 75.600, 103.640], ["M5", 75.600, 114.520], ["M5", 75.600, 125.400], ["M5", 71.280, 5.720], ["M5", 71.280, 16.600], ["M5", 71.280, 27.480], ["M5", 71.280, 38.360], ["M5", 71.280, 49.240], ["M5", 71.280, 60.120], ["M5", 71.280, 71.000], ["M5", 71.280, 81.880], ["M5", 71.280, 92.760], ["M5", 71.280, 103.640], ["M5", 71.280, 114.520], ["M5", 71.280, 125.400], ["M5", 66.960, 5.720], ["M5", 66.960, 16.600], ["M5", 66.960, 27.480], ["M5", 66.960, 38.360], ["M5", 66.960, 49.240], ["M5", 66.960, 60.120], ["M5", 66.960, 71.000], ["M5", 66.960, 81.880], ["M5", 66.960, 92.760], ["M5", 66.960, 103.640], ["M5", 66.960, 114.520], ["M5", 66.960, 125.400], ["M5", 62.640, 5.720], ["M5", 62.640, 16.600], ["M5", 62.640, 27.480], ["M5", 62.640, 38.360], ["M5", 62.640, 49.240], ["M5", 62.640, 60.120], ["M5", 62.640, 71.000], ["M5", 62.640, 81.880], ["M5", 62.640, 92.760], ["M5", 62.640, 103.640], ["M5", 62.640, 114.520], ["M5", 62.640, 125.400], ["M5", 58.320, 5.720], ["M5", 58.320, 16.600], ["M5", 58.320, 27.480], ["M5", 58.320, 38.360], ["M5", 58.320, 49.240], ["M5", 58.320, 60.120], ["M5", 58.320, 71.000], ["M5", 58.320, 81.880], ["M5", 58.320, 92.760], ["M5", 58.320, 103.640], ["M5", 58.320, 114.520], ["M5", 58.320, 125.400], ["M5", 54.000, 5.720], ["M5", 54.000, 16.600], ["M5", 54.000, 27.480], ["M5", 54.000, 38.360], ["M5", 54.000, 49.240], ["M5", 54.000, 60.120], ["M5", 54.000, 71.000], ["M5", 54.000, 81.880], ["M5", 54.000, 92.760], ["M5", 54.000, 103.640], ["M5", 54.000, 114.520], ["M5", 54.000, 125.400], ["M5", 49.680, 5.720], ["M5", 49.680, 16.600], ["M5", 49.680, 27.480], ["M5", 49.680, 38.360], ["M5", 49.680, 49.240], ["M5", 49.680, 60.120], ["M5", 49.680, 71.000], ["M5", 49.680, 81.880], ["M5", 49.680, 92.760], ["M5", 49.680, 103.640], ["M5", 49.680, 114.520], ["M5", 49.680, 125.400], ["M5", 45.360, 5.720], ["M5", 45.360, 16.600], ["M5", 45.360, 27.480], ["M5", 45.360, 38.360], ["M5", 45.360, 49.240], ["M5", 45.360, 60.120], ["M5", 45.360, 71.000], ["M5", 45.360, 81.880], ["M5", 45.360, 92.760], ["M5", 45.360, 103.640], ["M5", 45.360, 114.520], ["M5", 45.360, 125.400], ["M5", 41.040, 5.720], ["M5", 41.040, 16.600], ["M5", 41.040, 27.480], ["M5", 41.040, 38.360], ["M5", 41.040, 49.240], ["M5", 41.040, 60.120], ["M5", 41.040, 71.000], ["M5", 41.040, 81.880], ["M5", 41.040, 92.760], ["M5", 41.040, 103.640], ["M5", 41.040, 114.520], ["M5", 41.040, 125.400], ["M5", 36.720, 5.720], ["M5", 36.720, 16.600], ["M5", 36.720, 27.480], ["M5", 36.720, 38.360], ["M5", 36.720, 49.240], ["M5", 36.720, 60.120], ["M5", 36.720, 71.000], ["M5", 36.720, 81.880], ["M5", 36.720, 92.760], ["M5", 36.720, 103.640], ["M5", 36.720, 114.520], ["M5", 36.720, 125.400], ["M5", 32.400, 5.720], ["M5", 32.400, 16.600], ["M5", 32.400, 27.480], ["M5", 32.400, 38.360], ["M5", 32.400, 49.240], ["M5", 32.400, 60.120], ["M5", 32.400, 71.000], ["M5", 32.400, 81.880], ["M5", 32.400, 92.760], ["M5", 32.400, 103.640], ["M5", 32.400, 114.520], ["M5", 32.400, 125.400], ["M5", 28.080, 5.720], ["M5", 28.080, 16.600], ["M5", 28.080, 27.480], ["M5", 28.080, 38.360], ["M5", 28.080, 49.240], ["M5", 28.080, 60.120], ["M5", 28.080, 71.000], ["M5", 28.080, 81.880], ["M5", 28.080, 92.760], ["M5", 28.080, 103.640], ["M5", 28.080, 114.520], ["M5", 28.080, 125.400], ["M5", 23.760, 5.720], ["M5", 23.760, 16.600], ["M5", 23.760, 27.480], ["M5", 23.760, 38.360], ["M5", 23.760, 49.240], ["M5", 23.760, 60.120], ["M5", 23.760, 71.000], ["M5", 23.760, 81.880], ["M5", 23.760, 92.760], ["M5", 23.760, 103.640], ["M5", 23.760, 114.520], ["M5", 23.760, 125.400], ["M5", 19.440, 5.720], ["M5", 19.440, 16.600], ["M5", 19.440, 27.480], ["M5", 19.440, 38.360], ["M5", 19.440, 49.240], ["M5", 19.440, 60.120], ["M5", 19.440, 71.000], ["M5", 19.440, 81.880], ["M5", 19.440, 92.760], ["M5", 19.440, 103.640], ["M5", 19.440, 114.520], ["M5", 19.440, 125.400], ["M5", 15.120, 5.720], ["M5", 15.120, 16.600], ["M5", 15.120, 27.480], ["M5", 15.120, 38.360], ["M5", 15.120, 49.240], ["M5", 15.120, 60.120], ["M5", 15.120, 71.000], ["M5", 15.120, 81.880], ["M5", 15.120, 92.760], ["M5", 15.120, 103.640], ["M5", 15.120, 114.520], ["M5", 15.120, 125.400], ["M5", 10.800, 5.720], ["M5", 10.800, 16.600], ["M5", 10.800, 27.480], ["M5", 10.800, 38.360], ["M5", 10.800, 49.240], ["M5", 10.800, 60.120], ["M5", 10.800, 71.000], ["M5", 10.800, 81.880], ["M5", 10.800, 92.760], ["M5", 10.800, 103.640], ["M5", 10.800, 114.520], ["M5", 10.800, 125.400], ["M5", 6.480, 5.720], ["M5", 6.480, 16.600], ["M5", 6.480, 27.480], ["M5", 6.480, 38.360], ["M5", 6.480, 49.240], ["M5", 6.480, 60.120], ["M5", 6.480, 71.000], ["M5", 6.480, 81.880], ["M5", 6.480, 92.760], ["M5", 6.480, 103.640], ["M5", 6.480, 114.520], ["M5", 6.480, 125.400], ["M5", 2.160, 5.720], ["M5", 2.160, 16.600], ["M5", 2.160, 27.480], ["M5", 2.160, 38.360], ["M5", 2.160, 49.240], ["M5", 2.160, 60.120], ["M5", 2.160, 71.000], ["M5", 2.160, 81.880], ["M5", 2.160, 92.760], ["M5", 2.160, 103.640], ["M5", 2.160, 114.520], ["M5", 2.160, 125.400]]
sources.VSS = [["M5", 164.160, 0.280], ["M5", 164.160, 11.160], ["M5", 164.160, 22.040], ["M5", 164.160, 32.920], ["M5", 164.160, 43.800], ["M5", 164.160, 54.680], ["M5", 164.160, 65.560], ["M5", 164.160, 76.440], ["M5", 164.160, 87.320], ["M5", 164.160, 98.200], ["M5", 164.160, 109.080], ["M5", 164.160, 119.960], ["M5", 159.840, 0.280], ["M5", 159.840, 11.160], ["M5", 159.840, 22.040], ["M5", 159.840, 32.920], ["M5", 159.840, 43.800], ["M5", 159.840, 54.680], ["M5", 159.840, 65.560], ["M5", 159.840, 76.440], ["M5", 159.840, 87.320], ["M5", 159.840, 98.200], ["M5", 159.840, 109.080], ["M5", 159.840, 119.960], ["M5", 155.520, 0.280], ["M5", 155.520, 11.160], ["M5", 155.520, 22.040], ["M5", 155.520, 32.920], ["M5", 155.520, 43.800], ["M5", 155.520, 54.680], ["M5", 155.520, 65.560], ["M5", 155.520, 76.440], ["M5", 155.520, 87.320], ["M5", 155.520, 98.200], ["M5", 155.520, 109.080], ["M5", 155.520, 119.960], ["M5", 151.200, 0.280], ["M5", 151.200, 11.160], ["M5", 151.200, 22.040], ["M5", 151.200, 32.920], ["M5", 151.200, 43.800], ["M5", 151.200, 54.680], ["M5", 151.200, 65.560], ["M5", 151.200, 76.440], ["M5", 151.200, 87.320], ["M5", 151.200, 98.200], ["M5", 151.200, 109.080], ["M5", 151.200, 119.960], ["M5", 146.880, 0.280], ["M5", 146.880, 11.160], ["M5", 146.880, 22.040], ["M5", 146.880, 32.920], ["M5", 146.880, 43.800], ["M5", 146.880, 54.680], ["M5", 146.880, 65.560], ["M5", 146.880, 76.440], ["M5", 146.880, 87.320], ["M5", 146.880, 98.200], ["M5", 146.880, 109.080], ["M5", 146.880, 119.960], ["M5", 142.560, 0.280], ["M5", 142.560, 11.160], ["M5", 142.560, 22.040], ["M5", 142.560, 32.920], ["M5", 142.560, 43.800], ["M5", 142.560, 54.680], ["M5", 142.560, 65.560], ["M5", 142.560, 76.440], ["M5", 142.560, 87.320], ["M5", 142.560, 98.200], ["M5", 142.560, 109.080], ["M5", 142.560, 119.960], ["M5", 138.240, 0.280], ["M5", 138.240, 11.160], ["M5", 138.240, 22.040], ["M5", 138.240, 32.920], ["M5", 138.240, 43.800], ["M5", 138.240, 54.680], ["M5", 138.240, 65.560], ["M5", 138.240, 76.440], ["M5", 138.240, 87.320], ["M5", 138.240, 98.200], ["M5", 138.240, 109.080], ["M5", 138.240, 119.960], ["M5", 133.920, 0.280], ["M5", 133.920, 11.160], ["M5", 133.920, 22.040], ["M5", 133.920, 32.920], ["M5", 133.920, 43.800], ["M5", 133.920, 54.680], ["M5", 133.920, 65.560], ["M5", 133.920, 76.440], ["M5", 133.920, 87.320], ["M5", 133.920, 98.200], ["M5", 133.920, 109.080], ["M5", 133.920, 119.960], ["M5", 129.600, 0.280], ["M5", 129.600, 11.160], ["M5", 129.600, 22.040], ["M5", 129.600, 32.920], ["M5", 129.600, 43.800], ["M5", 129.600, 54.680], ["M5", 129.600, 65.560], ["M5", 129.600, 76.440], ["M5", 129.600, 87.320], ["M5", 129.600, 98.200], ["M5", 129.600, 109.080], ["M5", 129.600, 119.960], ["M5", 125.280, 0.280], ["M5", 125.280, 11.160], ["M5", 125.280, 22.040], ["M5", 125.280, 32.920], ["M5", 125.280, 43.800], ["M5", 125.280, 54.680], ["M5", 125.280, 65.560], ["M5", 125.280, 76.440], ["M5", 125.280, 87.320], ["M5", 125.280, 98.200], ["M5", 125.280, 109.080], ["M5", 125.280, 119.960], ["M5", 120.960, 0.280], ["M5", 120.960, 11.160], ["M5", 120.960, 22.040], ["M5", 120.960, 32.920], ["M5", 120.960, 43.800], ["M5", 120.960, 54.680], ["M5", 120.960, 65.560], ["M5", 120.960, 76.440], ["M5", 120.960, 87.320], ["M5", 120.960, 98.200], ["M5", 120.960, 109.080], ["M5", 120.960, 119.960], ["M5", 116.640, 0.280], ["M5", 116.640, 11.160], ["M5", 116.640, 22.040], ["M5", 116.640, 32.920], ["M5", 116.640, 43.800], ["M5", 116.640, 54.680], ["M5", 116.640, 65.560], ["M5", 116.640, 76.440], ["M5", 116.640, 87.320], ["M5", 116.640, 98.200], ["M5", 116.640, 109.080], ["M5", 116.640, 119.960], ["M5", 112.320, 0.280], ["M5", 112.320, 11.160], ["M5", 112.320, 22.040], ["M5", 112.320, 32.920], ["M5", 112.320, 43.800], ["M5", 112.320, 54.680], ["M5", 112.320, 65.560], ["M5", 112.320, 76.440], ["M5", 112.320, 87.320], ["M5", 112.320, 98.200], ["M5", 112.320, 109.080], ["M5", 112.320, 119.960], ["M5", 108.000, 0.280], ["M5", 108.000, 11.160], ["M5", 108.000, 22.040], ["M5", 108.000, 32.920], ["M5", 108.000, 43.800], ["M5", 108.000, 54.680], ["M5", 108.000, 65.560], ["M5", 108.000, 76.440], ["M5", 108.000, 87.320], ["M5", 108.000, 98.200], ["M5", 108.000, 109.080], ["M5", 108.000, 119.960], ["M5", 103.680, 0.280], ["M5", 103.680, 11.160], ["M5", 103.680, 22.040], ["M5", 103.680, 32.920], ["M5", 103.680, 43.800], ["M5", 103.680, 54.680], ["M5", 103.680, 65.560], ["M5", 103.680, 76.440], ["M5", 103.680, 87.320], ["M5", 103.680, 98.200], ["M5", 103.680, 109.080], ["M5", 103.680, 119.960], ["M5", 99.360, 0.280], ["M5", 99.360, 11.160], ["M5", 99.360, 22.040], ["M5", 99.360, 32.920], ["M5", 99.360, 43.800], ["M5", 99.360, 54.680], ["M5", 99.360, 65.560], ["M5", 99.360, 76.440], ["M5", 99.360, 87.320], ["M5", 99.360, 98.200], ["M5", 99.360, 109.080], ["M5", 99.360, 119.960], ["M5", 95.040, 0.280], ["M5", 95.040, 11.160], ["M5", 95.040, 22.040], ["M5", 95.040, 32.920], ["M5", 95.040, 43.800], ["M5", 95.040, 54.680], ["M5", 95.040, 65.560], ["M5", 95.040, 76.440], ["M5", 95.040, 87.320], ["M5", 95.040, 98.200], ["M5", 95.040, 109.080], ["M5", 95.040, 119.960], ["M5", 90.720, 0.280], ["M5", 90.720, 11.160], ["M5", 90.720, 22.040], ["M5", 90.720, 32.920], ["M5", 90.720, 43.800], ["M5", 90.720, 54.680], ["M5", 90.720, 65.560], ["M5", 90.720, 76.440], ["M5", 90.720, 87.320], ["M5", 90.720, 98.200], ["M5", 90.720, 109.080], ["M5", 90.720, 119.960], ["M5", 86.400, 0.280], ["M5", 86.400, 11.160], ["M5", 86.400, 22.040], ["M5", 86.400, 32.920], ["M5", 86.400, 43.800], ["M5", 86.400, 54.680], ["M5", 86.400, 65.560], ["M5", 86.400, 76.440], ["M5", 86.400, 87.320], ["M5", 86.400, 98.200], ["M5", 86.400, 109.080], ["M5", 86.400, 119.960], ["M5", 82.080, 0.280], ["M5", 82.080, 11.160], ["M5", 82.080, 22.040], ["M5", 82.080, 32.920], ["M5", 82.080, 43.800], ["M5", 82.080, 54.680], ["M5", 82.080, 65.560], ["M5", 82.080, 76.440], ["M5", 82.080, 87.320], ["M5", 82.080, 98.200], ["M5", 82.080, 109.080], ["M5", 82.080, 119.960], ["M5", 77.760, 0.280], ["M5", 77.760, 11.160], ["M5", 77.760, 22.040], ["M5", 77.760, 32.920], ["M5", 77.760, 43.800], ["M5", 77.760, 54.680], ["M5", 77.760, 65.560], ["M5", 77.760, 76.440], ["M5", 77.760, 87.320], ["M5", 77.760, 98.200], ["M5", 77.760, 109.080], ["M5", 77.760, 119.960], ["M5", 73.440, 0.280], ["M5", 73.440, 11.160], ["M5", 73.440, 22.040], ["M5", 73.440, 32.920], ["M5", 73.440, 43.800], ["M5", 73.440, 54.680], ["M5", 73.440, 65.560], ["M5", 73.440, 76.440], ["M5", 73.440, 87.320], ["M5", 73.440, 98.200], ["M5", 73.440, 109.080], ["M5", 73.440, 119.960], ["M5", 69.120, 0.280], ["M5", 69.120, 11.160], ["M5", 69.120, 22.040], ["M5", 69.120, 32.920], ["M5", 69.120, 43.800], ["M5", 69.120, 54.680], ["M5", 69.120, 65.560], ["M5", 69.120, 76.440], ["M5", 69.120, 87.320], ["M5", 69.120, 98.200], ["M5", 69.120, 109.080], ["M5", 69.120, 119.960], ["M5", 64.800, 0.280], ["M5", 64.800, 11.160], ["M5", 64.800, 22.040], ["M5", 64.800, 32.920], ["M5", 64.800, 43.800], ["M5", 64.800, 54.680], ["M5", 64.800, 65.560], ["M5", 64.800, 76.440], ["M5", 64.800, 87.320], ["M5", 64.800, 98.200], ["M5", 64.800, 109.080], ["M5", 64.800, 119.960], ["M5", 60.480, 0.280], ["M5", 60.480, 11.160], ["M5", 60.480, 22.040], ["M5", 60.480, 32.920], ["M5", 60.480, 43.800], ["M5", 60.480, 54.680], ["M5", 60.480, 65.560], ["M5", 60.480, 76.440], ["M5", 60.480, 87.320], ["M5", 60.480, 98.200], ["M5", 60.480, 109.080], ["M5", 60.480, 119.960], ["M5", 56.160, 0.280], ["M5", 56.160, 11.160], ["M5", 56.160, 22.040], ["M5", 56.160, 32.920], ["M5", 56.160, 43.800], ["M5", 56.160, 54.680], ["M5", 56.160, 65.560], ["M5", 56.160, 76.440], ["M5", 56.160, 87.320], ["M5", 56.160, 98.200], ["M5", 56.160, 109.080], ["M5", 56.160, 119.960], ["M5", 51.840, 0.280], ["M5", 51.840, 11.160], ["M5", 51.840, 22.040], ["M5", 51.840, 32.920], ["M5", 51.840, 43.800], ["M5", 51.840, 54.680], ["M5", 51.840, 65.560], ["M5", 51.840, 76.440], ["M5", 51.840, 87.320], ["M5", 51.840, 98.200], ["M5", 51.840, 109.080], ["M5", 51.840, 119.960], ["M5", 47.520, 0.280], ["M5", 47.520, 11.160], ["M5", 47.520, 22.040], ["M5", 47.520, 32.920], ["M5", 47.520, 43.800], ["M5", 47.520, 54.680], ["M5", 47.520, 65.560], ["M5", 47.520, 76.440], ["M5", 47.520, 87.320], ["M5", 47.520, 98.200], ["M5", 47.520, 109.080], ["M5", 47.520, 119.960], ["M5", 43.200, 0.280], ["M5", 43.200, 11.160], ["M5", 43.200, 22.040], ["M5", 43.200, 32.920], ["M5", 43.200, 43.800], ["M5", 43.200, 54.680], ["M5", 43.200, 65.560], ["M5", 43.200, 76.440], ["M5", 43.200, 87.320], ["M5", 43.200, 98.200], ["M5", 43.200, 109.080], ["M5", 43.200, 119.960], ["M5", 38.880, 0.280], ["M5", 38.880, 11.160], ["M5", 38.880, 22.040], ["M5", 38.880, 32.920], ["M5", 38.880, 43.800], ["M5", 38.880, 54.680], ["M5", 38.880, 65.560], ["M5", 38.880, 76.440], ["M5", 38.880, 87.320], ["M5", 38.880, 98.200], ["M5", 38.880, 109.080], ["M5", 38.880, 119.960], ["M5", 34.560, 0.280], ["M5", 34.560, 11.160], ["M5", 34.560, 22.040], ["M5", 34.560, 32.920], ["M5", 34.560, 43.800], ["M5", 34.560, 54.680], ["M5", 34.560, 65.560], ["M5", 34.560, 76.440], ["M5", 34.560, 87.320], ["M5", 34.560, 98.200], ["M5", 34.560, 109.080], ["M5", 34.560, 119.960], ["M5", 30.240, 0.280], ["M5", 30.240, 11.160], ["M5", 30.240, 22.040], ["M5", 30.240, 32.920], ["M5", 30.240, 43.800], ["M5", 30.240, 54.680], ["M5", 30.240, 65.560], ["M5", 30.240, 76.440], ["M5", 30.240, 87.320], ["M5", 30.240, 98.200], ["M5", 30.240, 109.080], ["M5", 30.240, 119.960], ["M5", 25.920, 0.280], ["M5", 25.920, 11.160], ["M5", 25.920, 22.040], ["M5", 25.920, 32.920], ["M5", 25.920, 43.800], ["M5", 25.920, 54.680], ["M5", 25.920, 65.560], ["M5", 25.920, 76.440], ["M5", 25.920, 87.320], ["M5", 25.920, 98.200], ["M5", 25.920, 109.080], ["M5", 25.920, 119.960], ["M5", 21.600, 0.280], ["M5", 21.600, 11.160], ["M5", 21.600, 22.040], ["M5", 21.600, 32.920], ["M5", 21.600, 43.800], ["M5", 21.600, 54.680], ["M5", 21.600, 65.560], ["M5", 21.600, 76.440], ["M5", 21.600, 87.320], ["M5", 21.600, 98.200], ["M5", 21.600, 109.080], ["M5", 21.600, 119.960], ["M5", 17.280, 0.280], ["M5", 17.280, 11.160], ["M5", 17.280, 22.040], ["M5", 17.280, 32.920], ["M5", 17.280, 43.800], ["M5", 17.280, 54.680], ["M5", 17.280, 65.560], ["M5", 17.280, 76.440], ["M5", 17.280, 87.320], ["M5", 17.280, 98.200], ["M5", 17.280, 109.080], ["M5", 17.280, 119.960], ["M5", 12.960, 0.280], ["M5", 12.960, 11.160], ["M5", 12.960, 22.040], ["M5", 12.960, 32.920], ["M5", 12.960, 43.800], ["M5", 12.960, 54.680], ["M5", 12.960, 65.560], ["M5", 12.960, 76.440], ["M5", 12.960, 87.320], ["M5", 12.960, 98.200], ["M5", 12.960, 109.080], ["M5", 12.960, 119.960], ["M5", 8.640, 0.280], ["M5", 8.640, 11.160], ["M5", 8.640, 22.040], ["M5", 8.640, 32.920], ["M5", 8.640, 43.800], ["M5", 8.640, 54.680], ["M5", 8.640, 65.560], ["M5", 8.640, 76.440], ["M5", 8.640, 87.320], ["M5", 8.640, 98.200], ["M5", 8.640, 109.080], ["M5", 8.640, 119.960], ["M5", 4.320, 0.280], ["M5", 4.320, 11.160], ["M5", 4.320, 22.040], ["M5", 4.320, 32.920], ["M5", 4.320, 43.800], ["M5", 4.320, 54.680], ["M5", 4.320, 65.560], ["M5", 4.320, 76.440], ["M5", 4.320, 87.320], ["M5", 4.320, 98.200], ["M5", 4.320, 109.080], ["M5", 4.320, 119.960]]
