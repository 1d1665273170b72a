diff --git a/model/bmt_model.py b/model/bmt_model.py
index 5da21c3..0d3fa73 100644
--- a/model/bmt_model.py
+++ b/model/bmt_model.py
@@ -19,7 +19,7 @@ ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
 MODULATIONS = {0: ("QPSK", 5793, 1), 1: ("16QAM", 2591, 2), 2: ("64QAM", 1264, 4)}
 
 # Rounding of the derotated z_k: "floor" (release 1.1) or "nearest" with halves up (release 1.2)
-DEROTATION_ROUNDING = "floor"
+DEROTATION_ROUNDING = "nearest"
 
 STATUS_PROCESSED = 0
 STATUS_ABORTED = 1
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5fc4efa..d0dfabb 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -472,6 +472,8 @@ def check_offsets(stream, result):
             if max(details["shifts"]) > 0 or details["gain"] >= 131071:
                 problems.append(f"frequency_offset: weak burst has shifts {details['shifts']} and gain "
                                 f"{details['gain']}, expected no shift and an unsaturated gain")
+            if not details["verdict"]:
+                problems.append(f"frequency_offset: weak burst fails at EVM {100 * details['evm'] / REFERENCE_SCALE:.2f}%")
     return problems
 
 
