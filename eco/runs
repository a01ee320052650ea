+test=last_drop +seed=13
+test=last_drop_reset +seed=14
+test=last_drop_traffic +seed=15
+test=workload_apart +seed=5
+test=window_range +seed=16
