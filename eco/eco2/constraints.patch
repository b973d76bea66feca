--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -15,6 +15,8 @@
 # 13,432 of 17,763 hops behind the gates untimed. With SE free every gate passes both edges, as it
 # does while scan_en is high. Spare flops keep their tied SE.
 set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE && full_name !~ spare_*"]
+# Release 1.4: the spare flops that the metal-only change uses are stitched into the chains.
+set_case_analysis 1 [get_pins {spare_072_flop/SE spare_103_flop/SE}]
 # Scan shift: test_mode holds the synchronized resets inactive.
 set_case_analysis 1 [get_ports test_mode]
 
