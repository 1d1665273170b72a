diff --git a/tb/bmt_tb.sv b/tb/bmt_tb.sv
index 59cd742..aebf1fc 100644
--- a/tb/bmt_tb.sv
+++ b/tb/bmt_tb.sv
@@ -227,7 +227,7 @@ module bmt_tb;
   endfunction
 
   function automatic void load_case(input string name);
-    string folder = {"tests/cases/", name, "/"};
+    string folder = {"build/eco/src/tests/cases/", name, "/"};
     int processed = 0;
     foreach (counts[i]) counts[i] = 32'hFFFF_FFFF;
     $readmemh({folder, "counts.hex"}, counts);
