--- a/rtl/finger/finger_config_port.sv
+++ b/rtl/finger/finger_config_port.sv
@@ -89,8 +89,9 @@
   end
 
   // The top's register, the input register and ready's own register are all
-  // in the loop, so ready asks for three free entries.
-  assign ready_next = count == 2'd0 && !access_valid;
+  // in the loop, so ready asks for three free entries. A read also keeps it
+  // low until its data has returned.
+  assign ready_next = count == 2'd0 && !access_valid && !read_wait;
 
   assign head_write = entry_write[read_pointer];
   assign head_addr = entry_addr[read_pointer];
