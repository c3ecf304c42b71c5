+test=workload +seed=1
+test=config +seed=2
+test=framing +seed=3
+test=readout +seed=4
+test=hodoscope +seed=5
+test=live_writes +seed=6
+test=incomplete_bin +seed=7
+test=core_reset +seed=8
+test=axi_reset +seed=9
+test=both_resets +seed=10
+test=saturation +seed=11
+test=slots +seed=12
