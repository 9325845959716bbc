Memory BIST compare on the test word

Both SRAM wrappers compare the read data with their own test word instead of
the word on the macro's write port. This takes the functional write data
out of the fail flag's fan-in, which held the worst setup path of release
1.1, and lets BIST see a fault on the BIST leg of the write-port select.

--- a/rtl/mtgp_sram_256x128.sv
+++ b/rtl/mtgp_sram_256x128.sv
@@ -59,10 +59,12 @@
         .rd_out  (rdata)
     );
 
-    // Compare the read data with the word being written, which carries the same
-    // background. Where the March value on the data line differs from the one
-    // expected back, every bit of the comparison is inverted.
-    assign difference = rdata ^ macro_wdata;
+    // Compare the read data with the wrapper's own test word, taken ahead of the
+    // write-port select, so that a fault on the select's test leg is seen and the
+    // functional write data have no path into the fail flag. Where the March value
+    // on the data line differs from the one expected back, every bit of the
+    // comparison is inverted.
+    assign difference = rdata ^ test_word;
     assign mismatch   = (bist_data ^ bist_expect) ? ~&difference : |difference;
 
     // The flag has no reset so that it survives the lane reset held during a run.
--- a/rtl/mtgp_sram_256x64.sv
+++ b/rtl/mtgp_sram_256x64.sv
@@ -59,10 +59,12 @@
         .rd_out  (rdata)
     );
 
-    // Compare the read data with the word being written, which carries the same
-    // background. Where the March value on the data line differs from the one
-    // expected back, every bit of the comparison is inverted.
-    assign difference = rdata ^ macro_wdata;
+    // Compare the read data with the wrapper's own test word, taken ahead of the
+    // write-port select, so that a fault on the select's test leg is seen and the
+    // functional write data have no path into the fail flag. Where the March value
+    // on the data line differs from the one expected back, every bit of the
+    // comparison is inverted.
+    assign difference = rdata ^ test_word;
     assign mismatch   = (bist_data ^ bist_expect) ? ~&difference : |difference;
 
     // The flag has no reset so that it survives the lane reset held during a run.
