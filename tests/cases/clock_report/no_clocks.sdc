# the design's loads without any clock, for the clock report's self-test
set_load 4 [all_outputs]
