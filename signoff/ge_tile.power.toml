# Via stacks of the cluster's M8 straps on the tile's M5 straps, written by flow/ge_tile/grid.tcl
[power]
sources.VDD = [["M5", 166.320, 4.200], ["M5", 166.320, 10.200], ["M5", 166.320, 16.200], ["M5", 166.320, 22.200], ["M5", 166.320, 28.200], ["M5", 166.320, 34.200], ["M5", 166.320, 40.200], ["M5", 166.320, 46.200], ["M5", 166.320, 52.200], ["M5", 166.320, 58.200], ["M5", 166.320, 64.200], ["M5", 166.320, 70.200], ["M5", 166.320, 76.200], ["M5", 166.320, 82.200], ["M5", 166.320, 88.200], ["M5", 166.320, 94.200], ["M5", 166.320, 100.200], ["M5", 166.320, 106.200], ["M5", 166.320, 112.200], ["M5", 166.320, 118.200], ["M5", 166.320, 124.200], ["M5", 162.000, 4.200], ["M5", 162.000, 10.200], ["M5", 162.000, 16.200], ["M5", 162.000, 22.200], ["M5", 162.000, 28.200], ["M5", 162.000, 34.200], ["M5", 162.000, 40.200], ["M5", 162.000, 46.200], ["M5", 162.000, 52.200], ["M5", 162.000, 58.200], ["M5", 162.000, 64.200], ["M5", 162.000, 70.200], ["M5", 162.000, 76.200], ["M5", 162.000, 82.200], ["M5", 162.000, 88.200], ["M5", 162.000, 94.200], ["M5", 162.000, 100.200], ["M5", 162.000, 106.200], ["M5", 162.000, 112.200], ["M5", 162.000, 118.200], ["M5", 162.000, 124.200], ["M5", 157.680, 4.200], ["M5", 157.680, 10.200], ["M5", 157.680, 16.200], ["M5", 157.680, 22.200], ["M5", 157.680, 28.200], ["M5", 157.680, 34.200], ["M5", 157.680, 40.200], ["M5", 157.680, 46.200], ["M5", 157.680, 52.200], ["M5", 157.680, 58.200], ["M5", 157.680, 64.200], ["M5", 157.680, 70.200], ["M5", 157.680, 76.200], ["M5", 157.680, 82.200], ["M5", 157.680, 88.200], ["M5", 157.680, 94.200], ["M5", 157.680, 100.200], ["M5", 157.680, 106.200], ["M5", 157.680, 112.200], ["M5", 157.680, 118.200], ["M5", 157.680, 124.200], ["M5", 153.360, 4.200], ["M5", 153.360, 10.200], ["M5", 153.360, 16.200], ["M5", 153.360, 22.200], ["M5", 153.360, 28.200], ["M5", 153.360, 34.200], ["M5", 153.360, 40.200], ["M5", 153.360, 46.200], ["M5", 153.360, 52.200], ["M5", 153.360, 58.200], ["M5", 153.360, 64.200], ["M5", 153.360, 70.200], ["M5", 153.360, 76.200], ["M5", 153.360, 82.200], ["M5", 153.360, 88.200], ["M5", 153.360, 94.200], ["M5", 153.360, 100.200], ["M5", 153.360, 106.200], ["M5", 153.360, 112.200], ["M5", 153.360, 118.200], ["M5", 153.360, 124.200], ["M5", 149.040, 4.200], ["M5", 149.040, 10.200], ["M5", 149.040, 16.200], ["M5", 149.040, 22.200], ["M5", 149.040, 28.200], ["M5", 149.040, 34.200], ["M5", 149.040, 40.200], ["M5", 149.040, 46.200], ["M5", 149.040, 52.200], ["M5", 149.040, 58.200], ["M5", 149.040, 64.200], ["M5", 149.040, 70.200], ["M5", 149.040, 76.200], ["M5", 149.040, 82.200], ["M5", 149.040, 88.200], ["M5", 149.040, 94.200], ["M5", 149.040, 100.200], ["M5", 149.040, 106.200], ["M5", 149.040, 112.200], ["M5", 149.040, 118.200], ["M5", 149.040, 124.200], ["M5", 144.720, 4.200], ["M5", 144.720, 10.200], ["M5", 144.720, 16.200], ["M5", 144.720, 22.200], ["M5", 144.720, 28.200], ["M5", 144.720, 34.200], ["M5", 144.720, 40.200], ["M5", 144.720, 46.200], ["M5", 144.720, 52.200], ["M5", 144.720, 58.200], ["M5", 144.720, 64.200], ["M5", 144.720, 70.200], ["M5", 144.720, 76.200], ["M5", 144.720, 82.200], ["M5", 144.720, 88.200], ["M5", 144.720, 94.200], ["M5", 144.720, 100.200], ["M5", 144.720, 106.200], ["M5", 144.720, 112.200], ["M5", 144.720, 118.200], ["M5", 144.720, 124.200], ["M5", 140.400, 4.200], ["M5", 140.400, 10.200], ["M5", 140.400, 16.200], ["M5", 140.400, 22.200], ["M5", 140.400, 28.200], ["M5", 140.400, 34.200], ["M5", 140.400, 40.200], ["M5", 140.400, 46.200], ["M5", 140.400, 52.200], ["M5", 140.400, 58.200], ["M5", 140.400, 64.200], ["M5", 140.400, 70.200], ["M5", 140.400, 76.200], ["M5", 140.400, 82.200], ["M5", 140.400, 88.200], ["M5", 140.400, 94.200], ["M5", 140.400, 100.200], ["M5", 140.400, 106.200], ["M5", 140.400, 112.200], ["M5", 140.400, 118.200], ["M5", 140.400, 124.200], ["M5", 136.080, 4.200], ["M5", 136.080, 10.200], ["M5", 136.080, 16.200], ["M5", 136.080, 22.200], ["M5", 136.080, 28.200], ["M5", 136.080, 34.200], ["M5", 136.080, 40.200], ["M5", 136.080, 46.200], ["M5", 136.080, 52.200], ["M5", 136.080, 58.200], ["M5", 136.080, 64.200], ["M5", 136.080, 70.200], ["M5", 136.080, 76.200], ["M5", 136.080, 82.200], ["M5", 136.080, 88.200], ["M5", 136.080, 94.200], ["M5", 136.080, 100.200], ["M5", 136.080, 106.200], ["M5", 136.080, 112.200], ["M5", 136.080, 118.200], ["M5", 136.080, 124.200], ["M5", 131.760, 4.200], ["M5", 131.760, 10.200], ["M5", 131.760, 16.200], ["M5", 131.760, 22.200], ["M5", 131.760, 28.200], ["M5", 131.760, 34.200], ["M5", 131.760, 40.200], ["M5", 131.760, 46.200], ["M5", 131.760, 52.200], ["M5", 131.760, 58.200], ["M5", 131.760, 64.200], ["M5", 131.760, 70.200], ["M5", 131.760, 76.200], ["M5", 131.760, 82.200], ["M5", 131.760, 88.200], ["M5", 131.760, 94.200], ["M5", 131.760, 100.200], ["M5", 131.760, 106.200], ["M5", 131.760, 112.200], ["M5", 131.760, 118.200], ["M5", 131.760, 124.200], ["M5", 127.440, 4.200], ["M5", 127.440, 10.200], ["M5", 127.440, 16.200], ["M5", 127.440, 22.200], ["M5", 127.440, 28.200], ["M5", 127.440, 34.200], ["M5", 127.440, 40.200], ["M5", 127.440, 46.200], ["M5", 127.440, 52.200], ["M5", 127.440, 58.200], ["M5", 127.440, 64.200], ["M5", 127.440, 70.200], ["M5", 127.440, 76.200], ["M5", 127.440, 82.200], ["M5", 127.440, 88.200], ["M5", 127.440, 94.200], ["M5", 127.440, 100.200], ["M5", 127.440, 106.200], ["M5", 127.440, 112.200], ["M5", 127.440, 118.200], ["M5", 127.440, 124.200], ["M5", 123.120, 4.200], ["M5", 123.120, 10.200], ["M5", 123.120, 16.200], ["M5", 123.120, 22.200], ["M5", 123.120, 28.200], ["M5", 123.120, 34.200], ["M5", 123.120, 40.200], ["M5", 123.120, 46.200], ["M5", 123.120, 52.200], ["M5", 123.120, 58.200], ["M5", 123.120, 64.200], ["M5", 123.120, 70.200], ["M5", 123.120, 76.200], ["M5", 123.120, 82.200], ["M5", 123.120, 88.200], ["M5", 123.120, 94.200], ["M5", 123.120, 100.200], ["M5", 123.120, 106.200], ["M5", 123.120, 112.200], ["M5", 123.120, 118.200], ["M5", 123.120, 124.200], ["M5", 118.800, 4.200], ["M5", 118.800, 10.200], ["M5", 118.800, 16.200], ["M5", 118.800, 22.200], ["M5", 118.800, 28.200], ["M5", 118.800, 34.200], ["M5", 118.800, 40.200], ["M5", 118.800, 46.200], ["M5", 118.800, 52.200], ["M5", 118.800, 58.200], ["M5", 118.800, 64.200], ["M5", 118.800, 70.200], ["M5", 118.800, 76.200], ["M5", 118.800, 82.200], ["M5", 118.800, 88.200], ["M5", 118.800, 94.200], ["M5", 118.800, 100.200], ["M5", 118.800, 106.200], ["M5", 118.800, 112.200], ["M5", 118.800, 118.200], ["M5", 118.800, 124.200], ["M5", 114.480, 4.200], ["M5", 114.480, 10.200], ["M5", 114.480, 16.200], ["M5", 114.480, 22.200], ["M5", 114.480, 28.200], ["M5", 114.480, 34.200], ["M5", 114.480, 40.200], ["M5", 114.480, 46.200], ["M5", 114.480, 52.200], ["M5", 114.480, 58.200], ["M5", 114.480, 64.200], ["M5", 114.480, 70.200], ["M5", 114.480, 76.200], ["M5", 114.480, 82.200], ["M5", 114.480, 88.200], ["M5", 114.480, 94.200], ["M5", 114.480, 100.200], ["M5", 114.480, 106.200], ["M5", 114.480, 112.200], ["M5", 114.480, 118.200], ["M5", 114.480, 124.200], ["M5", 110.160, 4.200], ["M5", 110.160, 10.200], ["M5", 110.160, 16.200], ["M5", 110.160, 22.200], ["M5", 110.160, 28.200], ["M5", 110.160, 34.200], ["M5", 110.160, 40.200], ["M5", 110.160, 46.200], ["M5", 110.160, 52.200], ["M5", 110.160, 58.200], ["M5", 110.160, 64.200], ["M5", 110.160, 70.200], ["M5", 110.160, 76.200], ["M5", 110.160, 82.200], ["M5", 110.160, 88.200], ["M5", 110.160, 94.200], ["M5", 110.160, 100.200], ["M5", 110.160, 106.200], ["M5", 110.160, 112.200], ["M5", 110.160, 118.200], ["M5", 110.160, 124.200], ["M5", 105.840, 4.200], ["M5", 105.840, 10.200], ["M5", 105.840, 16.200], ["M5", 105.840, 22.200], ["M5", 105.840, 28.200], ["M5", 105.840, 34.200], ["M5", 105.840, 40.200], ["M5", 105.840, 46.200], ["M5", 105.840, 52.200], ["M5", 105.840, 58.200], ["M5", 105.840, 64.200], ["M5", 105.840, 70.200], ["M5", 105.840, 76.200], ["M5", 105.840, 82.200], ["M5", 105.840, 88.200], ["M5", 105.840, 94.200], ["M5", 105.840, 100.200], ["M5", 105.840, 106.200], ["M5", 105.840, 112.200], ["M5", 105.840, 118.200], ["M5", 105.840, 124.200], ["M5", 101.520, 4.200], ["M5", 101.520, 10.200], ["M5", 101.520, 16.200], ["M5", 101.520, 22.200], ["M5", 101.520, 28.200], ["M5", 101.520, 34.200], ["M5", 101.520, 40.200], ["M5", 101.520, 46.200], ["M5", 101.520, 52.200], ["M5", 101.520, 58.200], ["M5", 101.520, 64.200], ["M5", 101.520, 70.200], ["M5", 101.520, 76.200], ["M5", 101.520, 82.200], ["M5", 101.520, 88.200], ["M5", 101.520, 94.200], ["M5", 101.520, 100.200], ["M5", 101.520, 106.200], ["M5", 101.520, 112.200], ["M5", 101.520, 118.200], ["M5", 101.520, 124.200], ["M5", 97.200, 4.200], ["M5", 97.200, 10.200], ["M5", 97.200, 16.200], ["M5", 97.200, 22.200], ["M5", 97.200, 28.200], ["M5", 97.200, 34.200], ["M5", 97.200, 40.200], ["M5", 97.200, 46.200], ["M5", 97.200, 52.200], ["M5", 97.200, 58.200], ["M5", 97.200, 64.200], ["M5", 97.200, 70.200], ["M5", 97.200, 76.200], ["M5", 97.200, 82.200], ["M5", 97.200, 88.200], ["M5", 97.200, 94.200], ["M5", 97.200, 100.200], ["M5", 97.200, 106.200], ["M5", 97.200, 112.200], ["M5", 97.200, 118.200], ["M5", 97.200, 124.200], ["M5", 92.880, 4.200], ["M5", 92.880, 10.200], ["M5", 92.880, 16.200], ["M5", 92.880, 22.200], ["M5", 92.880, 28.200], ["M5", 92.880, 34.200], ["M5", 92.880, 40.200], ["M5", 92.880, 46.200], ["M5", 92.880, 52.200], ["M5", 92.880, 58.200], ["M5", 92.880, 64.200], ["M5", 92.880, 70.200], ["M5", 92.880, 76.200], ["M5", 92.880, 82.200], ["M5", 92.880, 88.200], ["M5", 92.880, 94.200], ["M5", 92.880, 100.200], ["M5", 92.880, 106.200], ["M5", 92.880, 112.200], ["M5", 92.880, 118.200], ["M5", 92.880, 124.200], ["M5", 88.560, 4.200], ["M5", 88.560, 10.200], ["M5", 88.560, 16.200], ["M5", 88.560, 22.200], ["M5", 88.560, 28.200], ["M5", 88.560, 34.200], ["M5", 88.560, 40.200], ["M5", 88.560, 46.200], ["M5", 88.560, 52.200], ["M5", 88.560, 58.200], ["M5", 88.560, 64.200], ["M5", 88.560, 70.200], ["M5", 88.560, 76.200], ["M5", 88.560, 82.200], ["M5", 88.560, 88.200], ["M5", 88.560, 94.200], ["M5", 88.560, 100.200], ["M5", 88.560, 106.200], ["M5", 88.560, 112.200], ["M5", 88.560, 118.200], ["M5", 88.560, 124.200], ["M5", 84.240, 4.200], ["M5", 84.240, 10.200], ["M5", 84.240, 16.200], ["M5", 84.240, 22.200], ["M5", 84.240, 28.200], ["M5", 84.240, 34.200], ["M5", 84.240, 40.200], ["M5", 84.240, 46.200], ["M5", 84.240, 52.200], ["M5", 84.240, 58.200], ["M5", 84.240, 64.200], ["M5", 84.240, 70.200], ["M5", 84.240, 76.200], ["M5", 84.240, 82.200], ["M5", 84.240, 88.200], ["M5", 84.240, 94.200], ["M5", 84.240, 100.200], ["M5", 84.240, 106.200], ["M5", 84.240, 112.200], ["M5", 84.240, 118.200], ["M5", 84.240, 124.200], ["M5", 79.920, 4.200], ["M5", 79.920, 10.200], ["M5", 79.920, 16.200], ["M5", 79.920, 22.200], ["M5", 79.920, 28.200], ["M5", 79.920, 34.200], ["M5", 79.920, 40.200], ["M5", 79.920, 46.200], ["M5", 79.920, 52.200], ["M5", 79.920, 58.200], ["M5", 79.920, 64.200], ["M5", 79.920, 70.200], ["M5", 79.920, 76.200], ["M5", 79.920, 82.200], ["M5", 79.920, 88.200], ["M5", 79.920, 94.200], ["M5", 79.920, 100.200], ["M5", 79.920, 106.200], ["M5", 79.920, 112.200], ["M5", 79.920, 118.200], ["M5", 79.920, 124.200], ["M5", 75.600, 4.200], ["M5", 75.600, 10.200], ["M5", 75.600, 16.200], ["M5", 75.600, 22.200], ["M5", 75.600, 28.200], ["M5", 75.600, 34.200], ["M5", 75.600, 40.200], ["M5", 75.600, 46.200], ["M5", 75.600, 52.200], ["M5", 75.600, 58.200], ["M5", 75.600, 64.200], ["M5", 75.600, 70.200], ["M5", 75.600, 76.200], ["M5", 75.600, 82.200], ["M5", 75.600, 88.200], ["M5", 75.600, 94.200], ["M5", 75.600, 100.200], ["M5", 75.600, 106.200], ["M5", 75.600, 112.200], ["M5", 75.600, 118.200], ["M5", 75.600, 124.200], ["M5", 71.280, 4.200], ["M5", 71.280, 10.200], ["M5", 71.280, 16.200], ["M5", 71.280, 22.200], ["M5", 71.280, 28.200], ["M5", 71.280, 34.200], ["M5", 71.280, 40.200], ["M5", 71.280, 46.200], ["M5", 71.280, 52.200], ["M5", 71.280, 58.200], ["M5", 71.280, 64.200], ["M5", 71.280, 70.200], ["M5", 71.280, 76.200], ["M5", 71.280, 82.200], ["M5", 71.280, 88.200], ["M5", 71.280, 94.200], ["M5", 71.280, 100.200], ["M5", 71.280, 106.200], ["M5", 71.280, 112.200], ["M5", 71.280, 118.200], ["M5", 71.280, 124.200], ["M5", 66.960, 4.200], ["M5", 66.960, 10.200], ["M5", 66.960, 16.200], ["M5", 66.960, 22.200], ["M5", 66.960, 28.200], ["M5", 66.960, 34.200], ["M5", 66.960, 40.200], ["M5", 66.960, 46.200], ["M5", 66.960, 52.200], ["M5", 66.960, 58.200], ["M5", 66.960, 64.200], ["M5", 66.960, 70.200], ["M5", 66.960, 76.200], ["M5", 66.960, 82.200], ["M5", 66.960, 88.200], ["M5", 66.960, 94.200], ["M5", 66.960, 100.200], ["M5", 66.960, 106.200], ["M5", 66.960, 112.200], ["M5", 66.960, 118.200], ["M5", 66.960, 124.200], ["M5", 62.640, 4.200], ["M5", 62.640, 10.200], ["M5", 62.640, 16.200], ["M5", 62.640, 22.200], ["M5", 62.640, 28.200], ["M5", 62.640, 34.200], ["M5", 62.640, 40.200], ["M5", 62.640, 46.200], ["M5", 62.640, 52.200], ["M5", 62.640, 58.200], ["M5", 62.640, 64.200], ["M5", 62.640, 70.200], ["M5", 62.640, 76.200], ["M5", 62.640, 82.200], ["M5", 62.640, 88.200], ["M5", 62.640, 94.200], ["M5", 62.640, 100.200], ["M5", 62.640, 106.200], ["M5", 62.640, 112.200], ["M5", 62.640, 118.200], ["M5", 62.640, 124.200], ["M5", 58.320, 4.200], ["M5", 58.320, 10.200], ["M5", 58.320, 16.200], ["M5", 58.320, 22.200], ["M5", 58.320, 28.200], ["M5", 58.320, 34.200], ["M5", 58.320, 40.200], ["M5", 58.320, 46.200], ["M5", 58.320, 52.200], ["M5", 58.320, 58.200], ["M5", 58.320, 64.200], ["M5", 58.320, 70.200], ["M5", 58.320, 76.200], ["M5", 58.320, 82.200], ["M5", 58.320, 88.200], ["M5", 58.320, 94.200], ["M5", 58.320, 100.200], ["M5", 58.320, 106.200], ["M5", 58.320, 112.200], ["M5", 58.320, 118.200], ["M5", 58.320, 124.200], ["M5", 54.000, 4.200], ["M5", 54.000, 10.200], ["M5", 54.000, 16.200], ["M5", 54.000, 22.200], ["M5", 54.000, 28.200], ["M5", 54.000, 34.200], ["M5", 54.000, 40.200], ["M5", 54.000, 46.200], ["M5", 54.000, 52.200], ["M5", 54.000, 58.200], ["M5", 54.000, 64.200], ["M5", 54.000, 70.200], ["M5", 54.000, 76.200], ["M5", 54.000, 82.200], ["M5", 54.000, 88.200], ["M5", 54.000, 94.200], ["M5", 54.000, 100.200], ["M5", 54.000, 106.200], ["M5", 54.000, 112.200], ["M5", 54.000, 118.200], ["M5", 54.000, 124.200], ["M5", 49.680, 4.200], ["M5", 49.680, 10.200], ["M5", 49.680, 16.200], ["M5", 49.680, 22.200], ["M5", 49.680, 28.200], ["M5", 49.680, 34.200], ["M5", 49.680, 40.200], ["M5", 49.680, 46.200], ["M5", 49.680, 52.200], ["M5", 49.680, 58.200], ["M5", 49.680, 64.200], ["M5", 49.680, 70.200], ["M5", 49.680, 76.200], ["M5", 49.680, 82.200], ["M5", 49.680, 88.200], ["M5", 49.680, 94.200], ["M5", 49.680, 100.200], ["M5", 49.680, 106.200], ["M5", 49.680, 112.200], ["M5", 49.680, 118.200], ["M5", 49.680, 124.200], ["M5", 45.360, 4.200], ["M5", 45.360, 10.200], ["M5", 45.360, 16.200], ["M5", 45.360, 22.200], ["M5", 45.360, 28.200], ["M5", 45.360, 34.200], ["M5", 45.360, 40.200], ["M5", 45.360, 46.200], ["M5", 45.360, 52.200], ["M5", 45.360, 58.200], ["M5", 45.360, 64.200], ["M5", 45.360, 70.200], ["M5", 45.360, 76.200], ["M5", 45.360, 82.200], ["M5", 45.360, 88.200], ["M5", 45.360, 94.200], ["M5", 45.360, 100.200], ["M5", 45.360, 106.200], ["M5", 45.360, 112.200], ["M5", 45.360, 118.200], ["M5", 45.360, 124.200], ["M5", 41.040, 4.200], ["M5", 41.040, 10.200], ["M5", 41.040, 16.200], ["M5", 41.040, 22.200], ["M5", 41.040, 28.200], ["M5", 41.040, 34.200], ["M5", 41.040, 40.200], ["M5", 41.040, 46.200], ["M5", 41.040, 52.200], ["M5", 41.040, 58.200], ["M5", 41.040, 64.200], ["M5", 41.040, 70.200], ["M5", 41.040, 76.200], ["M5", 41.040, 82.200], ["M5", 41.040, 88.200], ["M5", 41.040, 94.200], ["M5", 41.040, 100.200], ["M5", 41.040, 106.200], ["M5", 41.040, 112.200], ["M5", 41.040, 118.200], ["M5", 41.040, 124.200], ["M5", 36.720, 4.200], ["M5", 36.720, 10.200], ["M5", 36.720, 16.200], ["M5", 36.720, 22.200], ["M5", 36.720, 28.200], ["M5", 36.720, 34.200], ["M5", 36.720, 40.200], ["M5", 36.720, 46.200], ["M5", 36.720, 52.200], ["M5", 36.720, 58.200], ["M5", 36.720, 64.200], ["M5", 36.720, 70.200], ["M5", 36.720, 76.200], ["M5", 36.720, 82.200], ["M5", 36.720, 88.200], ["M5", 36.720, 94.200], ["M5", 36.720, 100.200], ["M5", 36.720, 106.200], ["M5", 36.720, 112.200], ["M5", 36.720, 118.200], ["M5", 36.720, 124.200], ["M5", 32.400, 4.200], ["M5", 32.400, 10.200], ["M5", 32.400, 16.200], ["M5", 32.400, 22.200], ["M5", 32.400, 28.200], ["M5", 32.400, 34.200], ["M5", 32.400, 40.200], ["M5", 32.400, 46.200], ["M5", 32.400, 52.200], ["M5", 32.400, 58.200], ["M5", 32.400, 64.200], ["M5", 32.400, 70.200], ["M5", 32.400, 76.200], ["M5", 32.400, 82.200], ["M5", 32.400, 88.200], ["M5", 32.400, 94.200], ["M5", 32.400, 100.200], ["M5", 32.400, 106.200], ["M5", 32.400, 112.200], ["M5", 32.400, 118.200], ["M5", 32.400, 124.200], ["M5", 28.080, 4.200], ["M5", 28.080, 10.200], ["M5", 28.080, 16.200], ["M5", 28.080, 22.200], ["M5", 28.080, 28.200], ["M5", 28.080, 34.200], ["M5", 28.080, 40.200], ["M5", 28.080, 46.200], ["M5", 28.080, 52.200], ["M5", 28.080, 58.200], ["M5", 28.080, 64.200], ["M5", 28.080, 70.200], ["M5", 28.080, 76.200], ["M5", 28.080, 82.200], ["M5", 28.080, 88.200], ["M5", 28.080, 94.200], ["M5", 28.080, 100.200], ["M5", 28.080, 106.200], ["M5", 28.080, 112.200], ["M5", 28.080, 118.200], ["M5", 28.080, 124.200], ["M5", 23.760, 4.200], ["M5", 23.760, 10.200], ["M5", 23.760, 16.200], ["M5", 23.760, 22.200], ["M5", 23.760, 28.200], ["M5", 23.760, 34.200], ["M5", 23.760, 40.200], ["M5", 23.760, 46.200], ["M5", 23.760, 52.200], ["M5", 23.760, 58.200], ["M5", 23.760, 64.200], ["M5", 23.760, 70.200], ["M5", 23.760, 76.200], ["M5", 23.760, 82.200], ["M5", 23.760, 88.200], ["M5", 23.760, 94.200], ["M5", 23.760, 100.200], ["M5", 23.760, 106.200], ["M5", 23.760, 112.200], ["M5", 23.760, 118.200], ["M5", 23.760, 124.200], ["M5", 19.440, 4.200], ["M5", 19.440, 10.200], ["M5", 19.440, 16.200], ["M5", 19.440, 22.200], ["M5", 19.440, 28.200], ["M5", 19.440, 34.200], ["M5", 19.440, 40.200], ["M5", 19.440, 46.200], ["M5", 19.440, 52.200], ["M5", 19.440, 58.200], ["M5", 19.440, 64.200], ["M5", 19.440, 70.200], ["M5", 19.440, 76.200], ["M5", 19.440, 82.200], ["M5", 19.440, 88.200], ["M5", 19.440, 94.200], ["M5", 19.440, 100.200], ["M5", 19.440, 106.200], ["M5", 19.440, 112.200], ["M5", 19.440, 118.200], ["M5", 19.440, 124.200], ["M5", 15.120, 4.200], ["M5", 15.120, 10.200], ["M5", 15.120, 16.200], ["M5", 15.120, 22.200], ["M5", 15.120, 28.200], ["M5", 15.120, 34.200], ["M5", 15.120, 40.200], ["M5", 15.120, 46.200], ["M5", 15.120, 52.200], ["M5", 15.120, 58.200], ["M5", 15.120, 64.200], ["M5", 15.120, 70.200], ["M5", 15.120, 76.200], ["M5", 15.120, 82.200], ["M5", 15.120, 88.200], ["M5", 15.120, 94.200], ["M5", 15.120, 100.200], ["M5", 15.120, 106.200], ["M5", 15.120, 112.200], ["M5", 15.120, 118.200], ["M5", 15.120, 124.200], ["M5", 10.800, 4.200], ["M5", 10.800, 10.200], ["M5", 10.800, 16.200], ["M5", 10.800, 22.200], ["M5", 10.800, 28.200], ["M5", 10.800, 34.200], ["M5", 10.800, 40.200], ["M5", 10.800, 46.200], ["M5", 10.800, 52.200], ["M5", 10.800, 58.200], ["M5", 10.800, 64.200], ["M5", 10.800, 70.200], ["M5", 10.800, 76.200], ["M5", 10.800, 82.200], ["M5", 10.800, 88.200], ["M5", 10.800, 94.200], ["M5", 10.800, 100.200], ["M5", 10.800, 106.200], ["M5", 10.800, 112.200], ["M5", 10.800, 118.200], ["M5", 10.800, 124.200], ["M5", 6.480, 4.200], ["M5", 6.480, 10.200], ["M5", 6.480, 16.200], ["M5", 6.480, 22.200], ["M5", 6.480, 28.200], ["M5", 6.480, 34.200], ["M5", 6.480, 40.200], ["M5", 6.480, 46.200], ["M5", 6.480, 52.200], ["M5", 6.480, 58.200], ["M5", 6.480, 64.200], ["M5", 6.480, 70.200], ["M5", 6.480, 76.200], ["M5", 6.480, 82.200], ["M5", 6.480, 88.200], ["M5", 6.480, 94.200], ["M5", 6.480, 100.200], ["M5", 6.480, 106.200], ["M5", 6.480, 112.200], ["M5", 6.480, 118.200], ["M5", 6.480, 124.200], ["M5", 2.160, 4.200], ["M5", 2.160, 10.200], ["M5", 2.160, 16.200], ["M5", 2.160, 22.200], ["M5", 2.160, 28.200], ["M5", 2.160, 34.200], ["M5", 2.160, 40.200], ["M5", 2.160, 46.200], ["M5", 2.160, 52.200], ["M5", 2.160, 58.200], ["M5", 2.160, 64.200], ["M5", 2.160, 70.200], ["M5", 2.160, 76.200], ["M5", 2.160, 82.200], ["M5", 2.160, 88.200], ["M5", 2.160, 94.200], ["M5", 2.160, 100.200], ["M5", 2.160, 106.200], ["M5", 2.160, 112.200], ["M5", 2.160, 118.200], ["M5", 2.160, 124.200]]
sources.VSS = [["M5", 164.160, 1.200], ["M5", 164.160, 7.200], ["M5", 164.160, 13.200], ["M5", 164.160, 19.200], ["M5", 164.160, 25.200], ["M5", 164.160, 31.200], ["M5", 164.160, 37.200], ["M5", 164.160, 43.200], ["M5", 164.160, 49.200], ["M5", 164.160, 55.200], ["M5", 164.160, 61.200], ["M5", 164.160, 67.200], ["M5", 164.160, 73.200], ["M5", 164.160, 79.200], ["M5", 164.160, 85.200], ["M5", 164.160, 91.200], ["M5", 164.160, 97.200], ["M5", 164.160, 103.200], ["M5", 164.160, 109.200], ["M5", 164.160, 115.200], ["M5", 164.160, 121.200], ["M5", 159.840, 1.200], ["M5", 159.840, 7.200], ["M5", 159.840, 13.200], ["M5", 159.840, 19.200], ["M5", 159.840, 25.200], ["M5", 159.840, 31.200], ["M5", 159.840, 37.200], ["M5", 159.840, 43.200], ["M5", 159.840, 49.200], ["M5", 159.840, 55.200], ["M5", 159.840, 61.200], ["M5", 159.840, 67.200], ["M5", 159.840, 73.200], ["M5", 159.840, 79.200], ["M5", 159.840, 85.200], ["M5", 159.840, 91.200], ["M5", 159.840, 97.200], ["M5", 159.840, 103.200], ["M5", 159.840, 109.200], ["M5", 159.840, 115.200], ["M5", 159.840, 121.200], ["M5", 155.520, 1.200], ["M5", 155.520, 7.200], ["M5", 155.520, 13.200], ["M5", 155.520, 19.200], ["M5", 155.520, 25.200], ["M5", 155.520, 31.200], ["M5", 155.520, 37.200], ["M5", 155.520, 43.200], ["M5", 155.520, 49.200], ["M5", 155.520, 55.200], ["M5", 155.520, 61.200], ["M5", 155.520, 67.200], ["M5", 155.520, 73.200], ["M5", 155.520, 79.200], ["M5", 155.520, 85.200], ["M5", 155.520, 91.200], ["M5", 155.520, 97.200], ["M5", 155.520, 103.200], ["M5", 155.520, 109.200], ["M5", 155.520, 115.200], ["M5", 155.520, 121.200], ["M5", 151.200, 1.200], ["M5", 151.200, 7.200], ["M5", 151.200, 13.200], ["M5", 151.200, 19.200], ["M5", 151.200, 25.200], ["M5", 151.200, 31.200], ["M5", 151.200, 37.200], ["M5", 151.200, 43.200], ["M5", 151.200, 49.200], ["M5", 151.200, 55.200], ["M5", 151.200, 61.200], ["M5", 151.200, 67.200], ["M5", 151.200, 73.200], ["M5", 151.200, 79.200], ["M5", 151.200, 85.200], ["M5", 151.200, 91.200], ["M5", 151.200, 97.200], ["M5", 151.200, 103.200], ["M5", 151.200, 109.200], ["M5", 151.200, 115.200], ["M5", 151.200, 121.200], ["M5", 146.880, 1.200], ["M5", 146.880, 7.200], ["M5", 146.880, 13.200], ["M5", 146.880, 19.200], ["M5", 146.880, 25.200], ["M5", 146.880, 31.200], ["M5", 146.880, 37.200], ["M5", 146.880, 43.200], ["M5", 146.880, 49.200], ["M5", 146.880, 55.200], ["M5", 146.880, 61.200], ["M5", 146.880, 67.200], ["M5", 146.880, 73.200], ["M5", 146.880, 79.200], ["M5", 146.880, 85.200], ["M5", 146.880, 91.200], ["M5", 146.880, 97.200], ["M5", 146.880, 103.200], ["M5", 146.880, 109.200], ["M5", 146.880, 115.200], ["M5", 146.880, 121.200], ["M5", 142.560, 1.200], ["M5", 142.560, 7.200], ["M5", 142.560, 13.200], ["M5", 142.560, 19.200], ["M5", 142.560, 25.200], ["M5", 142.560, 31.200], ["M5", 142.560, 37.200], ["M5", 142.560, 43.200], ["M5", 142.560, 49.200], ["M5", 142.560, 55.200], ["M5", 142.560, 61.200], ["M5", 142.560, 67.200], ["M5", 142.560, 73.200], ["M5", 142.560, 79.200], ["M5", 142.560, 85.200], ["M5", 142.560, 91.200], ["M5", 142.560, 97.200], ["M5", 142.560, 103.200], ["M5", 142.560, 109.200], ["M5", 142.560, 115.200], ["M5", 142.560, 121.200], ["M5", 138.240, 1.200], ["M5", 138.240, 7.200], ["M5", 138.240, 13.200], ["M5", 138.240, 19.200], ["M5", 138.240, 25.200], ["M5", 138.240, 31.200], ["M5", 138.240, 37.200], ["M5", 138.240, 43.200], ["M5", 138.240, 49.200], ["M5", 138.240, 55.200], ["M5", 138.240, 61.200], ["M5", 138.240, 67.200], ["M5", 138.240, 73.200], ["M5", 138.240, 79.200], ["M5", 138.240, 85.200], ["M5", 138.240, 91.200], ["M5", 138.240, 97.200], ["M5", 138.240, 103.200], ["M5", 138.240, 109.200], ["M5", 138.240, 115.200], ["M5", 138.240, 121.200], ["M5", 133.920, 1.200], ["M5", 133.920, 7.200], ["M5", 133.920, 13.200], ["M5", 133.920, 19.200], ["M5", 133.920, 25.200], ["M5", 133.920, 31.200], ["M5", 133.920, 37.200], ["M5", 133.920, 43.200], ["M5", 133.920, 49.200], ["M5", 133.920, 55.200], ["M5", 133.920, 61.200], ["M5", 133.920, 67.200], ["M5", 133.920, 73.200], ["M5", 133.920, 79.200], ["M5", 133.920, 85.200], ["M5", 133.920, 91.200], ["M5", 133.920, 97.200], ["M5", 133.920, 103.200], ["M5", 133.920, 109.200], ["M5", 133.920, 115.200], ["M5", 133.920, 121.200], ["M5", 129.600, 1.200], ["M5", 129.600, 7.200], ["M5", 129.600, 13.200], ["M5", 129.600, 19.200], ["M5", 129.600, 25.200], ["M5", 129.600, 31.200], ["M5", 129.600, 37.200], ["M5", 129.600, 43.200], ["M5", 129.600, 49.200], ["M5", 129.600, 55.200], ["M5", 129.600, 61.200], ["M5", 129.600, 67.200], ["M5", 129.600, 73.200], ["M5", 129.600, 79.200], ["M5", 129.600, 85.200], ["M5", 129.600, 91.200], ["M5", 129.600, 97.200], ["M5", 129.600, 103.200], ["M5", 129.600, 109.200], ["M5", 129.600, 115.200], ["M5", 129.600, 121.200], ["M5", 125.280, 1.200], ["M5", 125.280, 7.200], ["M5", 125.280, 13.200], ["M5", 125.280, 19.200], ["M5", 125.280, 25.200], ["M5", 125.280, 31.200], ["M5", 125.280, 37.200], ["M5", 125.280, 43.200], ["M5", 125.280, 49.200], ["M5", 125.280, 55.200], ["M5", 125.280, 61.200], ["M5", 125.280, 67.200], ["M5", 125.280, 73.200], ["M5", 125.280, 79.200], ["M5", 125.280, 85.200], ["M5", 125.280, 91.200], ["M5", 125.280, 97.200], ["M5", 125.280, 103.200], ["M5", 125.280, 109.200], ["M5", 125.280, 115.200], ["M5", 125.280, 121.200], ["M5", 120.960, 1.200], ["M5", 120.960, 7.200], ["M5", 120.960, 13.200], ["M5", 120.960, 19.200], ["M5", 120.960, 25.200], ["M5", 120.960, 31.200], ["M5", 120.960, 37.200], ["M5", 120.960, 43.200], ["M5", 120.960, 49.200], ["M5", 120.960, 55.200], ["M5", 120.960, 61.200], ["M5", 120.960, 67.200], ["M5", 120.960, 73.200], ["M5", 120.960, 79.200], ["M5", 120.960, 85.200], ["M5", 120.960, 91.200], ["M5", 120.960, 97.200], ["M5", 120.960, 103.200], ["M5", 120.960, 109.200], ["M5", 120.960, 115.200], ["M5", 120.960, 121.200], ["M5", 116.640, 1.200], ["M5", 116.640, 7.200], ["M5", 116.640, 13.200], ["M5", 116.640, 19.200], ["M5", 116.640, 25.200], ["M5", 116.640, 31.200], ["M5", 116.640, 37.200], ["M5", 116.640, 43.200], ["M5", 116.640, 49.200], ["M5", 116.640, 55.200], ["M5", 116.640, 61.200], ["M5", 116.640, 67.200], ["M5", 116.640, 73.200], ["M5", 116.640, 79.200], ["M5", 116.640, 85.200], ["M5", 116.640, 91.200], ["M5", 116.640, 97.200], ["M5", 116.640, 103.200], ["M5", 116.640, 109.200], ["M5", 116.640, 115.200], ["M5", 116.640, 121.200], ["M5", 112.320, 1.200], ["M5", 112.320, 7.200], ["M5", 112.320, 13.200], ["M5", 112.320, 19.200], ["M5", 112.320, 25.200], ["M5", 112.320, 31.200], ["M5", 112.320, 37.200], ["M5", 112.320, 43.200], ["M5", 112.320, 49.200], ["M5", 112.320, 55.200], ["M5", 112.320, 61.200], ["M5", 112.320, 67.200], ["M5", 112.320, 73.200], ["M5", 112.320, 79.200], ["M5", 112.320, 85.200], ["M5", 112.320, 91.200], ["M5", 112.320, 97.200], ["M5", 112.320, 103.200], ["M5", 112.320, 109.200], ["M5", 112.320, 115.200], ["M5", 112.320, 121.200], ["M5", 108.000, 1.200], ["M5", 108.000, 7.200], ["M5", 108.000, 13.200], ["M5", 108.000, 19.200], ["M5", 108.000, 25.200], ["M5", 108.000, 31.200], ["M5", 108.000, 37.200], ["M5", 108.000, 43.200], ["M5", 108.000, 49.200], ["M5", 108.000, 55.200], ["M5", 108.000, 61.200], ["M5", 108.000, 67.200], ["M5", 108.000, 73.200], ["M5", 108.000, 79.200], ["M5", 108.000, 85.200], ["M5", 108.000, 91.200], ["M5", 108.000, 97.200], ["M5", 108.000, 103.200], ["M5", 108.000, 109.200], ["M5", 108.000, 115.200], ["M5", 108.000, 121.200], ["M5", 103.680, 1.200], ["M5", 103.680, 7.200], ["M5", 103.680, 13.200], ["M5", 103.680, 19.200], ["M5", 103.680, 25.200], ["M5", 103.680, 31.200], ["M5", 103.680, 37.200], ["M5", 103.680, 43.200], ["M5", 103.680, 49.200], ["M5", 103.680, 55.200], ["M5", 103.680, 61.200], ["M5", 103.680, 67.200], ["M5", 103.680, 73.200], ["M5", 103.680, 79.200], ["M5", 103.680, 85.200], ["M5", 103.680, 91.200], ["M5", 103.680, 97.200], ["M5", 103.680, 103.200], ["M5", 103.680, 109.200], ["M5", 103.680, 115.200], ["M5", 103.680, 121.200], ["M5", 99.360, 1.200], ["M5", 99.360, 7.200], ["M5", 99.360, 13.200], ["M5", 99.360, 19.200], ["M5", 99.360, 25.200], ["M5", 99.360, 31.200], ["M5", 99.360, 37.200], ["M5", 99.360, 43.200], ["M5", 99.360, 49.200], ["M5", 99.360, 55.200], ["M5", 99.360, 61.200], ["M5", 99.360, 67.200], ["M5", 99.360, 73.200], ["M5", 99.360, 79.200], ["M5", 99.360, 85.200], ["M5", 99.360, 91.200], ["M5", 99.360, 97.200], ["M5", 99.360, 103.200], ["M5", 99.360, 109.200], ["M5", 99.360, 115.200], ["M5", 99.360, 121.200], ["M5", 95.040, 1.200], ["M5", 95.040, 7.200], ["M5", 95.040, 13.200], ["M5", 95.040, 19.200], ["M5", 95.040, 25.200], ["M5", 95.040, 31.200], ["M5", 95.040, 37.200], ["M5", 95.040, 43.200], ["M5", 95.040, 49.200], ["M5", 95.040, 55.200], ["M5", 95.040, 61.200], ["M5", 95.040, 67.200], ["M5", 95.040, 73.200], ["M5", 95.040, 79.200], ["M5", 95.040, 85.200], ["M5", 95.040, 91.200], ["M5", 95.040, 97.200], ["M5", 95.040, 103.200], ["M5", 95.040, 109.200], ["M5", 95.040, 115.200], ["M5", 95.040, 121.200], ["M5", 90.720, 1.200], ["M5", 90.720, 7.200], ["M5", 90.720, 13.200], ["M5", 90.720, 19.200], ["M5", 90.720, 25.200], ["M5", 90.720, 31.200], ["M5", 90.720, 37.200], ["M5", 90.720, 43.200], ["M5", 90.720, 49.200], ["M5", 90.720, 55.200], ["M5", 90.720, 61.200], ["M5", 90.720, 67.200], ["M5", 90.720, 73.200], ["M5", 90.720, 79.200], ["M5", 90.720, 85.200], ["M5", 90.720, 91.200], ["M5", 90.720, 97.200], ["M5", 90.720, 103.200], ["M5", 90.720, 109.200], ["M5", 90.720, 115.200], ["M5", 90.720, 121.200], ["M5", 86.400, 1.200], ["M5", 86.400, 7.200], ["M5", 86.400, 13.200], ["M5", 86.400, 19.200], ["M5", 86.400, 25.200], ["M5", 86.400, 31.200], ["M5", 86.400, 37.200], ["M5", 86.400, 43.200], ["M5", 86.400, 49.200], ["M5", 86.400, 55.200], ["M5", 86.400, 61.200], ["M5", 86.400, 67.200], ["M5", 86.400, 73.200], ["M5", 86.400, 79.200], ["M5", 86.400, 85.200], ["M5", 86.400, 91.200], ["M5", 86.400, 97.200], ["M5", 86.400, 103.200], ["M5", 86.400, 109.200], ["M5", 86.400, 115.200], ["M5", 86.400, 121.200], ["M5", 82.080, 1.200], ["M5", 82.080, 7.200], ["M5", 82.080, 13.200], ["M5", 82.080, 19.200], ["M5", 82.080, 25.200], ["M5", 82.080, 31.200], ["M5", 82.080, 37.200], ["M5", 82.080, 43.200], ["M5", 82.080, 49.200], ["M5", 82.080, 55.200], ["M5", 82.080, 61.200], ["M5", 82.080, 67.200], ["M5", 82.080, 73.200], ["M5", 82.080, 79.200], ["M5", 82.080, 85.200], ["M5", 82.080, 91.200], ["M5", 82.080, 97.200], ["M5", 82.080, 103.200], ["M5", 82.080, 109.200], ["M5", 82.080, 115.200], ["M5", 82.080, 121.200], ["M5", 77.760, 1.200], ["M5", 77.760, 7.200], ["M5", 77.760, 13.200], ["M5", 77.760, 19.200], ["M5", 77.760, 25.200], ["M5", 77.760, 31.200], ["M5", 77.760, 37.200], ["M5", 77.760, 43.200], ["M5", 77.760, 49.200], ["M5", 77.760, 55.200], ["M5", 77.760, 61.200], ["M5", 77.760, 67.200], ["M5", 77.760, 73.200], ["M5", 77.760, 79.200], ["M5", 77.760, 85.200], ["M5", 77.760, 91.200], ["M5", 77.760, 97.200], ["M5", 77.760, 103.200], ["M5", 77.760, 109.200], ["M5", 77.760, 115.200], ["M5", 77.760, 121.200], ["M5", 73.440, 1.200], ["M5", 73.440, 7.200], ["M5", 73.440, 13.200], ["M5", 73.440, 19.200], ["M5", 73.440, 25.200], ["M5", 73.440, 31.200], ["M5", 73.440, 37.200], ["M5", 73.440, 43.200], ["M5", 73.440, 49.200], ["M5", 73.440, 55.200], ["M5", 73.440, 61.200], ["M5", 73.440, 67.200], ["M5", 73.440, 73.200], ["M5", 73.440, 79.200], ["M5", 73.440, 85.200], ["M5", 73.440, 91.200], ["M5", 73.440, 97.200], ["M5", 73.440, 103.200], ["M5", 73.440, 109.200], ["M5", 73.440, 115.200], ["M5", 73.440, 121.200], ["M5", 69.120, 1.200], ["M5", 69.120, 7.200], ["M5", 69.120, 13.200], ["M5", 69.120, 19.200], ["M5", 69.120, 25.200], ["M5", 69.120, 31.200], ["M5", 69.120, 37.200], ["M5", 69.120, 43.200], ["M5", 69.120, 49.200], ["M5", 69.120, 55.200], ["M5", 69.120, 61.200], ["M5", 69.120, 67.200], ["M5", 69.120, 73.200], ["M5", 69.120, 79.200], ["M5", 69.120, 85.200], ["M5", 69.120, 91.200], ["M5", 69.120, 97.200], ["M5", 69.120, 103.200], ["M5", 69.120, 109.200], ["M5", 69.120, 115.200], ["M5", 69.120, 121.200], ["M5", 64.800, 1.200], ["M5", 64.800, 7.200], ["M5", 64.800, 13.200], ["M5", 64.800, 19.200], ["M5", 64.800, 25.200], ["M5", 64.800, 31.200], ["M5", 64.800, 37.200], ["M5", 64.800, 43.200], ["M5", 64.800, 49.200], ["M5", 64.800, 55.200], ["M5", 64.800, 61.200], ["M5", 64.800, 67.200], ["M5", 64.800, 73.200], ["M5", 64.800, 79.200], ["M5", 64.800, 85.200], ["M5", 64.800, 91.200], ["M5", 64.800, 97.200], ["M5", 64.800, 103.200], ["M5", 64.800, 109.200], ["M5", 64.800, 115.200], ["M5", 64.800, 121.200], ["M5", 60.480, 1.200], ["M5", 60.480, 7.200], ["M5", 60.480, 13.200], ["M5", 60.480, 19.200], ["M5", 60.480, 25.200], ["M5", 60.480, 31.200], ["M5", 60.480, 37.200], ["M5", 60.480, 43.200], ["M5", 60.480, 49.200], ["M5", 60.480, 55.200], ["M5", 60.480, 61.200], ["M5", 60.480, 67.200], ["M5", 60.480, 73.200], ["M5", 60.480, 79.200], ["M5", 60.480, 85.200], ["M5", 60.480, 91.200], ["M5", 60.480, 97.200], ["M5", 60.480, 103.200], ["M5", 60.480, 109.200], ["M5", 60.480, 115.200], ["M5", 60.480, 121.200], ["M5", 56.160, 1.200], ["M5", 56.160, 7.200], ["M5", 56.160, 13.200], ["M5", 56.160, 19.200], ["M5", 56.160, 25.200], ["M5", 56.160, 31.200], ["M5", 56.160, 37.200], ["M5", 56.160, 43.200], ["M5", 56.160, 49.200], ["M5", 56.160, 55.200], ["M5", 56.160, 61.200], ["M5", 56.160, 67.200], ["M5", 56.160, 73.200], ["M5", 56.160, 79.200], ["M5", 56.160, 85.200], ["M5", 56.160, 91.200], ["M5", 56.160, 97.200], ["M5", 56.160, 103.200], ["M5", 56.160, 109.200], ["M5", 56.160, 115.200], ["M5", 56.160, 121.200], ["M5", 51.840, 1.200], ["M5", 51.840, 7.200], ["M5", 51.840, 13.200], ["M5", 51.840, 19.200], ["M5", 51.840, 25.200], ["M5", 51.840, 31.200], ["M5", 51.840, 37.200], ["M5", 51.840, 43.200], ["M5", 51.840, 49.200], ["M5", 51.840, 55.200], ["M5", 51.840, 61.200], ["M5", 51.840, 67.200], ["M5", 51.840, 73.200], ["M5", 51.840, 79.200], ["M5", 51.840, 85.200], ["M5", 51.840, 91.200], ["M5", 51.840, 97.200], ["M5", 51.840, 103.200], ["M5", 51.840, 109.200], ["M5", 51.840, 115.200], ["M5", 51.840, 121.200], ["M5", 47.520, 1.200], ["M5", 47.520, 7.200], ["M5", 47.520, 13.200], ["M5", 47.520, 19.200], ["M5", 47.520, 25.200], ["M5", 47.520, 31.200], ["M5", 47.520, 37.200], ["M5", 47.520, 43.200], ["M5", 47.520, 49.200], ["M5", 47.520, 55.200], ["M5", 47.520, 61.200], ["M5", 47.520, 67.200], ["M5", 47.520, 73.200], ["M5", 47.520, 79.200], ["M5", 47.520, 85.200], ["M5", 47.520, 91.200], ["M5", 47.520, 97.200], ["M5", 47.520, 103.200], ["M5", 47.520, 109.200], ["M5", 47.520, 115.200], ["M5", 47.520, 121.200], ["M5", 43.200, 1.200], ["M5", 43.200, 7.200], ["M5", 43.200, 13.200], ["M5", 43.200, 19.200], ["M5", 43.200, 25.200], ["M5", 43.200, 31.200], ["M5", 43.200, 37.200], ["M5", 43.200, 43.200], ["M5", 43.200, 49.200], ["M5", 43.200, 55.200], ["M5", 43.200, 61.200], ["M5", 43.200, 67.200], ["M5", 43.200, 73.200], ["M5", 43.200, 79.200], ["M5", 43.200, 85.200], ["M5", 43.200, 91.200], ["M5", 43.200, 97.200], ["M5", 43.200, 103.200], ["M5", 43.200, 109.200], ["M5", 43.200, 115.200], ["M5", 43.200, 121.200], ["M5", 38.880, 1.200], ["M5", 38.880, 7.200], ["M5", 38.880, 13.200], ["M5", 38.880, 19.200], ["M5", 38.880, 25.200], ["M5", 38.880, 31.200], ["M5", 38.880, 37.200], ["M5", 38.880, 43.200], ["M5", 38.880, 49.200], ["M5", 38.880, 55.200], ["M5", 38.880, 61.200], ["M5", 38.880, 67.200], ["M5", 38.880, 73.200], ["M5", 38.880, 79.200], ["M5", 38.880, 85.200], ["M5", 38.880, 91.200], ["M5", 38.880, 97.200], ["M5", 38.880, 103.200], ["M5", 38.880, 109.200], ["M5", 38.880, 115.200], ["M5", 38.880, 121.200], ["M5", 34.560, 1.200], ["M5", 34.560, 7.200], ["M5", 34.560, 13.200], ["M5", 34.560, 19.200], ["M5", 34.560, 25.200], ["M5", 34.560, 31.200], ["M5", 34.560, 37.200], ["M5", 34.560, 43.200], ["M5", 34.560, 49.200], ["M5", 34.560, 55.200], ["M5", 34.560, 61.200], ["M5", 34.560, 67.200], ["M5", 34.560, 73.200], ["M5", 34.560, 79.200], ["M5", 34.560, 85.200], ["M5", 34.560, 91.200], ["M5", 34.560, 97.200], ["M5", 34.560, 103.200], ["M5", 34.560, 109.200], ["M5", 34.560, 115.200], ["M5", 34.560, 121.200], ["M5", 30.240, 1.200], ["M5", 30.240, 7.200], ["M5", 30.240, 13.200], ["M5", 30.240, 19.200], ["M5", 30.240, 25.200], ["M5", 30.240, 31.200], ["M5", 30.240, 37.200], ["M5", 30.240, 43.200], ["M5", 30.240, 49.200], ["M5", 30.240, 55.200], ["M5", 30.240, 61.200], ["M5", 30.240, 67.200], ["M5", 30.240, 73.200], ["M5", 30.240, 79.200], ["M5", 30.240, 85.200], ["M5", 30.240, 91.200], ["M5", 30.240, 97.200], ["M5", 30.240, 103.200], ["M5", 30.240, 109.200], ["M5", 30.240, 115.200], ["M5", 30.240, 121.200], ["M5", 25.920, 1.200], ["M5", 25.920, 7.200], ["M5", 25.920, 13.200], ["M5", 25.920, 19.200], ["M5", 25.920, 25.200], ["M5", 25.920, 31.200], ["M5", 25.920, 37.200], ["M5", 25.920, 43.200], ["M5", 25.920, 49.200], ["M5", 25.920, 55.200], ["M5", 25.920, 61.200], ["M5", 25.920, 67.200], ["M5", 25.920, 73.200], ["M5", 25.920, 79.200], ["M5", 25.920, 85.200], ["M5", 25.920, 91.200], ["M5", 25.920, 97.200], ["M5", 25.920, 103.200], ["M5", 25.920, 109.200], ["M5", 25.920, 115.200], ["M5", 25.920, 121.200], ["M5", 21.600, 1.200], ["M5", 21.600, 7.200], ["M5", 21.600, 13.200], ["M5", 21.600, 19.200], ["M5", 21.600, 25.200], ["M5", 21.600, 31.200], ["M5", 21.600, 37.200], ["M5", 21.600, 43.200], ["M5", 21.600, 49.200], ["M5", 21.600, 55.200], ["M5", 21.600, 61.200], ["M5", 21.600, 67.200], ["M5", 21.600, 73.200], ["M5", 21.600, 79.200], ["M5", 21.600, 85.200], ["M5", 21.600, 91.200], ["M5", 21.600, 97.200], ["M5", 21.600, 103.200], ["M5", 21.600, 109.200], ["M5", 21.600, 115.200], ["M5", 21.600, 121.200], ["M5", 17.280, 1.200], ["M5", 17.280, 7.200], ["M5", 17.280, 13.200], ["M5", 17.280, 19.200], ["M5", 17.280, 25.200], ["M5", 17.280, 31.200], ["M5", 17.280, 37.200], ["M5", 17.280, 43.200], ["M5", 17.280, 49.200], ["M5", 17.280, 55.200], ["M5", 17.280, 61.200], ["M5", 17.280, 67.200], ["M5", 17.280, 73.200], ["M5", 17.280, 79.200], ["M5", 17.280, 85.200], ["M5", 17.280, 91.200], ["M5", 17.280, 97.200], ["M5", 17.280, 103.200], ["M5", 17.280, 109.200], ["M5", 17.280, 115.200], ["M5", 17.280, 121.200], ["M5", 12.960, 1.200], ["M5", 12.960, 7.200], ["M5", 12.960, 13.200], ["M5", 12.960, 19.200], ["M5", 12.960, 25.200], ["M5", 12.960, 31.200], ["M5", 12.960, 37.200], ["M5", 12.960, 43.200], ["M5", 12.960, 49.200], ["M5", 12.960, 55.200], ["M5", 12.960, 61.200], ["M5", 12.960, 67.200], ["M5", 12.960, 73.200], ["M5", 12.960, 79.200], ["M5", 12.960, 85.200], ["M5", 12.960, 91.200], ["M5", 12.960, 97.200], ["M5", 12.960, 103.200], ["M5", 12.960, 109.200], ["M5", 12.960, 115.200], ["M5", 12.960, 121.200], ["M5", 8.640, 1.200], ["M5", 8.640, 7.200], ["M5", 8.640, 13.200], ["M5", 8.640, 19.200], ["M5", 8.640, 25.200], ["M5", 8.640, 31.200], ["M5", 8.640, 37.200], ["M5", 8.640, 43.200], ["M5", 8.640, 49.200], ["M5", 8.640, 55.200], ["M5", 8.640, 61.200], ["M5", 8.640, 67.200], ["M5", 8.640, 73.200], ["M5", 8.640, 79.200], ["M5", 8.640, 85.200], ["M5", 8.640, 91.200], ["M5", 8.640, 97.200], ["M5", 8.640, 103.200], ["M5", 8.640, 109.200], ["M5", 8.640, 115.200], ["M5", 8.640, 121.200], ["M5", 4.320, 1.200], ["M5", 4.320, 7.200], ["M5", 4.320, 13.200], ["M5", 4.320, 19.200], ["M5", 4.320, 25.200], ["M5", 4.320, 31.200], ["M5", 4.320, 37.200], ["M5", 4.320, 43.200], ["M5", 4.320, 49.200], ["M5", 4.320, 55.200], ["M5", 4.320, 61.200], ["M5", 4.320, 67.200], ["M5", 4.320, 73.200], ["M5", 4.320, 79.200], ["M5", 4.320, 85.200], ["M5", 4.320, 91.200], ["M5", 4.320, 97.200], ["M5", 4.320, 103.200], ["M5", 4.320, 109.200], ["M5", 4.320, 115.200], ["M5", 4.320, 121.200]]
