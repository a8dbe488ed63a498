--- a/constraints/rosetown_ecr.sdc
+++ b/constraints/rosetown_ecr.sdc
@@ -47,5 +47,9 @@
 source constraints/stream.sdc
 source constraints/register_port.sdc
 source constraints/resets.sdc
+# rst_core_n also takes reg_ack low at once, through the register port's copy of the core reset synchronizer. The
+# bound of 3 ns, with the output's 2.5 ns budget, leaves 0.5 ns inside: a core reset that begins 3 ns before a
+# clk_reg edge has taken reg_ack low at the requester by that edge. The core period would leave nothing.
+set_max_delay -ignore_clock_latency -from [get_ports rst_core_n] -to [get_ports reg_ack] 3000
 source constraints/scan.sdc
 source constraints/crossings.sdc
