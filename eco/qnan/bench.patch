--- a/designs/engine.json
+++ b/designs/engine.json
@@ -64,12 +64,14 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases/fp_vectors.hex"
+      "tests/cases/fp_vectors.hex",
+      "tests/cases/fp_vectors_qnan.hex",
+      "tests/cases/fp_vectors_qnan_directed.hex"
     ],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=special",
+      "+test=special +canonical_nan +vectors=tests/cases/fp_vectors_qnan.hex +vectors2=tests/cases/fp_vectors_qnan_directed.hex",
       "+test=short_tree1",
       "+test=starve",
       "+test=dma_stall",
--- a/designs/slice.json
+++ b/designs/slice.json
@@ -49,12 +49,15 @@
     "instance": "dut.u_slice_0",
     "inc": [],
     "data": [
-      "tests/cases/fp_vectors.hex"
+      "tests/cases/fp_vectors.hex",
+      "tests/cases/fp_vectors_qnan.hex",
+      "tests/cases/fp_vectors_qnan_directed.hex"
     ],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
-      "+test=special"
+      "+test=special +canonical_nan +vectors=tests/cases/fp_vectors_qnan.hex",
+      "+test=special +canonical_nan +vectors=tests/cases/fp_vectors_qnan_directed.hex"
     ],
     "timescale": "1ns/1ps"
   },
