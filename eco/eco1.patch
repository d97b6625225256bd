diff -ruN -x __pycache__ -x cases -x '*.pyc' a/tb/rxeq_top_tb.sv b/tb/rxeq_top_tb.sv
--- a/tb/rxeq_top_tb.sv
+++ b/tb/rxeq_top_tb.sv
@@ -185,7 +185,7 @@
   task automatic load_vectors();
     string folder;
 
-    folder = $sformatf("tests/cases/top_%0s", test_name);
+    folder = $sformatf("build/eco1/tests/cases/top_%0s", test_name);
     foreach (params[index])
       params[index] = {1'b1, 32'b0};
     foreach (event_lines[index])
