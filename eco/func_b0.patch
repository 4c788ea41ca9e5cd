--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -41,16 +41,18 @@
 set fabric [at_mean_arrival fab_clk]
 
 # Request ports
+# B0: the core's new floorplan leaves the request inputs 590 ps of the cycle outside the block.
 set request_in [get_ports -filter "direction == input" req_*]
 set request_out [get_ports -filter "direction == output" req_*]
-set_input_delay {*}$core -max [core_share 470] $request_in
+set_input_delay {*}$core -max [core_share 590] $request_in
 set_input_delay {*}$core -min 0 $request_in
 set_output_delay {*}$core -max [core_share 470] $request_out
 set_output_delay {*}$core -min 0 $request_out
 
 # Response ports
 set response_out [get_ports rsp_*]
-set_output_delay {*}$core -max [core_share 470] $response_out
+# B0: the responses have 560 ps outside the block.
+set_output_delay {*}$core -max [core_share 560] $response_out
 set_output_delay {*}$core -min 0 $response_out
 
 # L2 port
