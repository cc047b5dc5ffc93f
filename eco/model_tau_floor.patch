diff --git a/model/test_model.py b/model/test_model.py
index 9937e3f..bdfbe11 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -234,7 +234,22 @@ def test_detect_full_scale():
 
 def test_soft_word_layout():
     assert model.soft_word((-1, 5), 0xABCD, 0x12) == 0xFFF005ABCD12
-    assert model.soft_word((-2048, 2047), 0, 0) == 0x8007FF000000
+    assert model.soft_word((-2048, 2047), 0, 0) == 0x8007FF000100
+    assert model.soft_word((0, 0), 1, 0x50) == 0x000000000150
+    assert model.soft_word((0, 0), 2, 0x50) == 0x000000000250
+
+
+def test_tau_floor_after_reset():
+    # No VARIANCE packet after reset, so σ² = τ = 0 through every
+    # iteration and the words carry τ = 1.
+    obs, chan = make_cases.case_midreset()
+    groups = model.parse_observations(obs)
+    assert (groups[0][0].sigma2, groups[0][0].tau) == (0, 0)
+    _, tau = model.detect(model.parse_channels(chan)[0], groups[0][1][0], groups[0][0])
+    assert tau == 0
+    soft = model.run(obs, chan)
+    assert soft[0] == 0x080080000150
+    assert all((word >> 8) & 0xFFFF == 1 for word in soft[:model.SOFT_WORDS])
 
 
 def test_observation_word_order():
@@ -326,8 +341,10 @@ def test_config_case_parses():
 
 
 def test_cases_match_model():
-    result = subprocess.run([sys.executable, os.path.join(HERE, 'make_cases.py'), '--check'],
-                            capture_output=True, text=True)
+    command = [sys.executable, os.path.join(HERE, 'make_cases.py'), '--check']
+    if os.environ.get('CASE_DIR'):
+        command += ['--out', os.environ['CASE_DIR']]
+    result = subprocess.run(command, capture_output=True, text=True)
     assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
 
 
diff --git a/model/vaasa_model.py b/model/vaasa_model.py
index d8312b4..e9cb136 100644
--- a/model/vaasa_model.py
+++ b/model/vaasa_model.py
@@ -332,8 +332,10 @@ def pack_matrix(H):
 
 
 def soft_word(xhat, tau, tag):
+    # From release 1.4 the port sends max(τ, 1), because the demapper has
+    # no reciprocal for zero. The iterations keep τ as it is.
     x_i, x_q = xhat
-    return ((x_i & 0xFFF) << 36) | ((x_q & 0xFFF) << 24) | (tau << 8) | tag
+    return ((x_i & 0xFFF) << 36) | ((x_q & 0xFFF) << 24) | (max(tau, 1) << 8) | tag
 
 
 # Whole block
