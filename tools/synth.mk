# Synthesis reports for the Makefile

# The line of a synthesis log that gives cells, area and the estimated slack: folder of the run
synth_summary = grep -h "FLOW-040" $(1)/synth.log
