# Flat timing runs in the layout tool at four threads, one session a mode and
# corner: about 30 s and 2.2 GB each, where sta took several minutes and
# 7.5 GB. No layout stage's hash reads this include.
FLAT_TIMING_RUNNER = laypnr -threads 4 -no_splash -exit
