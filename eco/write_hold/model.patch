diff --git a/model/brc_model.py b/model/brc_model.py
index 9de6b2c..d7149f6 100755
--- a/model/brc_model.py
+++ b/model/brc_model.py
@@ -275,6 +275,80 @@ def out_clip_flag(limited, loads=(), resets=()):
     return flags
 
 
+# RING REGISTERS
+
+CONTROL = 0x001
+
+
+def register_words(cfg):
+    """Values of the configuration fields 0x002 to 0x019 for a configuration."""
+    words = {}
+    for base, band in ((0x002, cfg["a"]), (0x00A, cfg["b"])):
+        words[base] = band["step_int"]
+        words[base + 1] = band["step_frac"] >> 16
+        words[base + 2] = band["step_frac"] & 0xFFFF
+        words[base + 3] = band["mod_m"]
+        words[base + 4] = band["mod_k"]
+        words[base + 5] = band["start_int"]
+        words[base + 6] = band["start_frac"]
+        words[base + 7] = band["delay"]
+    words[0x012] = cfg["nco_step"] >> 16
+    words[0x013] = cfg["nco_step"] & 0xFFFF
+    words[0x014] = cfg["gain"]
+    words[0x015] = cfg["tb_period"]
+    words[0x016] = cfg["tb_release"]
+    words[0x017] = cfg["nco_mod_m"]
+    words[0x018] = cfg["nco_mod_k"]
+    words[0x019] = cfg["nco_phase"]
+    return words
+
+
+BAND_BITS = {"step_int": 0x7, "step_frac": 0xFFFFFFFF, "mod_m": 0xFF, "mod_k": 0xFF,
+             "start_int": 0x7, "start_frac": 0xFFFF, "delay": 0x7F}
+FIELD_MASKS = register_words({"a": BAND_BITS, "b": BAND_BITS, "nco_step": 0x3FFFFFF, "nco_mod_m": 0xFF,
+                              "nco_mod_k": 0xFF, "nco_phase": 0xFFFF, "gain": 0xFFF, "tb_period": 0x3FF,
+                              "tb_release": 0x3FF})
+
+
+def ring_registers(events):
+    """WRITE_DROPPED after each ring event, and CONTROL and the fields after the last.
+
+    An event is one ring edge: ("write", address, data) for a write whose byte 3 arrives on it,
+    ("ack", level) for APPLY_ACK as a STATUS read from that edge on returns it, ("ring_reset",) or
+    ("core_reset",). A core reset changes nothing in the ring domain; the acknowledge that it drops
+    is given by its own event.
+    """
+    reset = register_words(CFG_RESET)
+    reset[CONTROL] = 0
+    registers = dict(reset)
+    ack = 0
+    dropped = 0
+    flags = []
+    for event in events:
+        kind = event[0]
+        if kind == "write":
+            address, data = event[1], event[2]
+            window = registers[CONTROL] & 1 and not ack
+            if address == CONTROL:
+                registers[CONTROL] = data & 3
+                if data & 4:
+                    dropped = 0
+            elif address in FIELD_MASKS:
+                if window:
+                    dropped = 1
+                else:
+                    registers[address] = data & FIELD_MASKS[address]
+        elif kind == "ack":
+            ack = event[1]
+        elif kind == "ring_reset":
+            registers = dict(reset)
+            dropped = 0
+        elif kind != "core_reset":
+            raise ValueError("unknown ring event %r" % (kind,))
+        flags.append(dropped)
+    return flags, registers
+
+
 # TOP LEVEL
 
 def run(cfg, cycles, runs_a, runs_b, reset_end=None, delay_a=None, delay_b=None, taps=TAPS, detail=False):
@@ -414,6 +488,39 @@ def self_test():
     check("clip wins over a load in its cycle", out_clip_flag(limited, loads={4}) == [0, 1, 1, 1, 1, 1, 1, 1])
     check("a load clears, a reset clears", out_clip_flag(limited, loads={2}, resets={6}) == [0, 1, 0, 0, 1, 1, 0, 0])
 
+    # load window and WRITE_DROPPED
+    gain = 0x014
+    request = ("write", CONTROL, 1)
+    check("register words of the defaults", register_words(CFG_RESET)[0x003] == 0x851E and
+          register_words(CFG_RESET)[0x00C] == 0x147A and len(FIELD_MASKS) == 24)
+    flags, registers = ring_registers([("write", gain, 1500)])
+    check("field write with APPLY_REQ low is stored", flags == [0] and registers[gain] == 1500)
+    flags, registers = ring_registers([request, ("write", gain, 1500)])
+    check("field write in the window is dropped", flags == [0, 1] and registers[gain] == 2048)
+    flags, registers = ring_registers([request, ("ack", 1), ("write", gain, 1500)])
+    check("field write after APPLY_ACK is stored", flags == [0, 0, 0] and registers[gain] == 1500)
+    events = [request, ("write", CONTROL, 3), ("write", CONTROL, 0), ("write", gain, 1500)]
+    flags, registers = ring_registers(events)
+    check("CONTROL in the window is stored", flags == [0] * 4 and registers[gain] == 1500 and
+          registers[CONTROL] == 0)
+    events = [request, ("write", 0x000, 0x1234), ("write", 0x01A, 0xFFFF), ("write", 0x020, 1)]
+    flags, registers = ring_registers(events)
+    check("other addresses in the window set nothing", flags == [0] * 4 and 0x01A not in registers)
+    events = [request, ("write", 0x002, 5), ("write", CONTROL, 5), ("write", 0x019, 5), ("write", CONTROL, 4)]
+    flags, registers = ring_registers(events)
+    check("both ends of the fields, and the clear", flags == [0, 1, 0, 1, 0] and registers[0x002] == 3 and
+          registers[0x019] == 0 and registers[CONTROL] == 0)
+    flags, registers = ring_registers([("write", CONTROL, 7)])
+    check("CONTROL bit 2 reads 0", registers[CONTROL] == 3)
+    events = [request, ("write", gain, 1500), ("core_reset",), ("write", gain, 1600), ("ack", 1),
+              ("write", gain, 1700)]
+    flags, registers = ring_registers(events)
+    check("a core reset leaves the flag", flags == [0, 1, 1, 1, 1, 1] and registers[gain] == 1700)
+    events = [request, ("write", gain, 1500), ("ring_reset",), ("write", gain, 1600)]
+    flags, registers = ring_registers(events)
+    check("a ring reset clears the flag and the request", flags == [0, 1, 0, 0] and registers[gain] == 1600 and
+          registers[CONTROL] == 0)
+
     return failures
 
 
diff --git a/model/make_cases.py b/model/make_cases.py
index 7d084cc..9625e44 100755
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -3,7 +3,9 @@
 
 python3 model/make_cases.py writes adc_a.hex, adc_b.hex and out_default.hex into tests/cases/.
 python3 model/make_cases.py --grade writes out_grade.hex, the same ADC words at the 5.5 GS/s grade's
-configuration. --check compares instead of writing.
+configuration. --delay N sets both alignment delays for it. Equal delays only hold the whole stream
+back, so the file, which starts at the first valid cycle, is the same at every setting. --check
+compares instead of writing.
 """
 import argparse
 import os
@@ -68,15 +70,21 @@ def grade_config():
     return cfg
 
 
-def build(grade=False):
+def build(grade=False, delay=0):
     generator = np.random.default_rng(SEED)
     samples = {name: band_samples(band, generator) for name, band in BANDS.items()}
     marks = {name: marked_words(band) for name, band in BANDS.items()}
 
     files = {}
     if grade:
-        output = model.run_from_release(grade_config(), OUTPUT_CYCLES,
+        config = grade_config()
+        config["a"]["delay"] = config["b"]["delay"] = delay
+        held = min(delay, 64)
+        output = model.run_from_release(config, OUTPUT_CYCLES + held,
                                         samples["a"], marks["a"], samples["b"], marks["b"])
+        if any(word.valid for word in output[:held]):
+            raise SystemExit("a valid word before the delay of %d cycles" % held)
+        output = output[held:]
         header = [
             "// Generated by model/make_cases.py --grade from adc_a.hex and adc_b.hex, do not edit.",
             "// 5.5 GS/s grade: band A S = 3 x 2^32 + 0x33333333, M 5, K 1; band B S = 2 x 2^32 + 0xFB586FB5,",
@@ -114,9 +122,12 @@ def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--check", action="store_true", help="compare with the files on disk instead of writing")
     parser.add_argument("--grade", action="store_true", help="the 5.5 GS/s grade's output case instead of the default cases")
+    parser.add_argument("--delay", type=int, default=0, help="with --grade, DELAY_A and DELAY_B")
     args = parser.parse_args()
+    if args.delay and not args.grade:
+        parser.error("--delay needs --grade")
 
-    files, clipped = build(args.grade)
+    files, clipped = build(args.grade, args.delay)
     stale = []
     for name, lines in files.items():
         path = os.path.join(CASES, name)
