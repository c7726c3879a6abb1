diff -ruN a/model/casefile.py b/model/casefile.py
--- a/model/casefile.py	2026-12-25 09:47:50.665942032 +0000
+++ b/model/casefile.py	2026-12-25 09:49:52.199331346 +0000
@@ -13,6 +13,7 @@
 MARK_ERRORS = 0x5       # receive error count at the end of the file
 MARK_SKIPPED = 0x6      # skipped window count at the end of the file
 MARK_CLOSED = 0x7       # windows closed in the file
+MARK_FAULT = 0x8        # tx_fault of that window's packet in bit 0, its closed FLAT_FAULT in bit 1
 
 
 def marker(code, value):
@@ -102,6 +103,8 @@
                             + " ".join(f"{b:02x}" for b in correction.data))
                 body.append(f"{marker(MARK_CLOSE, number):08x}")
                 body.append(f"{marker(MARK_VOTES, len(correction.window.votes)):08x}")
+                flat_fault = correction.closed_config.flat_fault
+                body.append(f"{marker(MARK_FAULT, int(correction.fault) | int(flat_fault) << 1):08x}")
                 body.append(f"{word(stream.OP_EXPECT, len(correction.data)):08x}")
                 body.extend(f"{b:08x}" for b in correction.data)
         lines = sum(1 for p in decoded.packets if p.data[0] == 0x4C)
diff -ruN a/model/cases.py b/model/cases.py
--- a/model/cases.py	2026-12-25 09:47:50.665998127 +0000
+++ b/model/cases.py	2026-12-25 09:50:55.529796872 +0000
@@ -12,6 +12,7 @@
 #   0x5  receive error count at the end of the file
 #   0x6  skipped window count at the end of the file (saturating at 15)
 #   0x7  windows closed in the file
+#   0x8  after 0x2: that packet's tx_fault in bit 0 and its window's FLAT_FAULT in bit 1
 #
 # In traffic.mem every label writes all 17 registers, sets FILTER_RESET and sends its
 # own time stamp, so bytes 0 to 8 of its packet do not depend on what was played before
@@ -409,6 +410,43 @@
     send(builder, lines, 0x0210)
     return builder
 
+def flat_fault(angles):
+    builder = Builder("flat_fault", "FLAT_FAULT 0 and 1 with flat peaks in one family, in both and "
+                                    "in neither")
+    builder.configs({"WIN_LINE_START": 2, "WIN_LINE_COUNT": 6, "WIN_PIX_START": PIX_START,
+                     "WIN_PIX_WIDTH": PIX_WIDTH, "EDGE_THRESHOLD": 24, "MIN_VOTES": 4,
+                     "EXPECT_CROSS": 160, "EXPECT_ALONG": 1500, "DIE_REF": 0x0400})
+    count = 10
+
+    # The along-web bar runs through every line and the cross-web bar past both window edges,
+    # so each bar alone leaves the other family without a vote.
+    full = standard_mark(count, 5)
+    along_bar = standard_mark(count, 5)[1:]
+    cross_bar = scenes.cross(16 * 992 - 8, 16 * 5 - 8, 16 * 2, 16 * 200, 16 * count)[:1]
+    windows = [
+        ("both lines found", 0x0001, 4, full),
+        ("both lines found", 0x0005, 4, full),
+        ("cross-web flat", 0x0005, 4, along_bar),
+        ("cross-web flat", 0x0001, 4, along_bar),
+        ("along-web flat", 0x0005, 4, cross_bar),
+        ("along-web flat", 0x0001, 4, cross_bar),
+        ("cross-web flat, along-web under MIN_VOTES", 0x0005, 0xFFFF, along_bar),
+        ("along-web flat, cross-web under MIN_VOTES", 0x0001, 0xFFFF, cross_bar),
+        ("both under MIN_VOTES", 0x0005, 0xFFFF, full),
+        ("no mark, both flat", 0x0005, 4, []),
+        ("WINDOW_ENABLE 0 with FLAT_FAULT 1: skipped", 0x0004, 4, full),
+        ("FILTER_RESET with FLAT_FAULT", 0x0007, 4, full),
+        ("both lines found", 0x0001, 4, full),
+    ]
+    for label, (title, control, min_votes, rectangles) in enumerate(windows):
+        builder.comment(f"label {label}: CONTROL {control:#06x}, MIN_VOTES {min_votes}, {title}")
+        builder.config("CONTROL", control)
+        builder.config("MIN_VOTES", min_votes)
+        send(builder, mark_lines(count, rectangles, dark=DARK), 0x0400 + 8 * label)
+        builder.idle(300)
+    return builder
+
+
 # Checks on the model's own results
 
 def differs_with(correction, other, angles):
@@ -478,7 +516,25 @@
         assert correction.along.found and correction.along.peak.b >= 230, f"window {number}"
 
 
-CHECKS = {"config_window": check_config_window, "vote_sequences": check_vote_sequences,
+def check_flat_fault(corrections, angles):
+    # found and flat of each family, FLAT_FAULT and tx_fault of every packet, in file order
+    expected = [((1, 0), (1, 0), 0, 0), ((1, 0), (1, 0), 1, 0), ((0, 1), (1, 0), 1, 1),
+                ((0, 1), (1, 0), 0, 1), ((1, 0), (0, 1), 1, 1), ((1, 0), (0, 1), 0, 1),
+                ((0, 1), (0, 0), 1, 1), ((0, 0), (0, 1), 0, 1), ((0, 0), (0, 0), 1, 1),
+                ((0, 1), (0, 1), 1, 1), ((1, 0), (1, 0), 1, 0), ((1, 0), (1, 0), 0, 0)]
+    assert len(corrections) == len(expected), f"{len(corrections)} packets"
+    for number, (correction, (cross, along, flat_fault, fault)) in enumerate(zip(corrections, expected)):
+        seen = ((int(correction.cross.found), int(correction.cross.flat)),
+                (int(correction.along.found), int(correction.along.flat)),
+                int(correction.closed_config.flat_fault), int(correction.fault))
+        print(f"  window {number}: cross found {seen[0][0]} flat {seen[0][1]}, along found "
+              f"{seen[1][0]} flat {seen[1][1]}, FLAT_FAULT {seen[2]}, tx_fault {seen[3]}, "
+              f"{len(correction.window.votes)} votes", flush=True)
+        assert seen == (cross, along, flat_fault, fault), f"window {number}: {seen}"
+    assert corrections[10].data[0] & 0x20, "FILTER_RESET not seen in window 10"
+
+
+CHECKS = {"flat_fault": check_flat_fault, "config_window": check_config_window, "vote_sequences": check_vote_sequences,
           "config_rewrite": check_config_rewrite, "top_bins": check_top_bins}
 
 
@@ -492,6 +548,7 @@
     "traffic": traffic,
     "config_rewrite": config_rewrite,
     "top_bins": top_bins,
+    "flat_fault": flat_fault,
 }
 
 
diff -ruN a/model/chip.py b/model/chip.py
--- a/model/chip.py	2026-12-25 09:47:50.666066325 +0000
+++ b/model/chip.py	2026-12-25 09:49:52.199130160 +0000
@@ -62,6 +62,7 @@
     time_stamp: int
     die_valid: bool
     sequence: int
+    fault: bool = False
 
 
 def status_byte(cross, along, die_valid, restarted):
@@ -69,6 +70,12 @@
             | int(along.flat) << 3 | int(die_valid) << 4 | int(restarted) << 5)
 
 
+def transmit_fault(cross, along, flat_fault):
+    """tx_fault of a packet: a line not found, or with FLAT_FAULT a flat peak."""
+    missing = not (cross.found and along.found)
+    return missing or (flat_fault and (cross.flat or along.flat))
+
+
 def skew(line, angles):
     """Interpolated angle from the family's nominal angle, 1/16 degree."""
     return line.angle16 - 16 * ((angles - 1) // 2)
@@ -264,9 +271,10 @@
                                                    self.time_stamp, die_valid)
         data = packet_bytes(status_byte(cross, along, die_valid, restarted), phase, web,
                             skew(cross, self.angles), skew(along, self.angles), self.sequence)
+        fault = transmit_fault(cross, along, closed.flat_fault)
         self.corrections.append(Correction(data, self.packet_index, time, window, counts,
                                            cross, along, before, closed, self.time_stamp,
-                                           die_valid, self.sequence))
+                                           die_valid, self.sequence, fault))
         self.time_stamp_valid = False
         self.sequence = (self.sequence + 1) & 0xFF
         self.windows_closed = (self.windows_closed + 1) & 0xFF
diff -ruN a/model/config.py b/model/config.py
--- a/model/config.py	2026-12-25 09:47:50.666126678 +0000
+++ b/model/config.py	2026-12-25 09:49:52.198856337 +0000
@@ -18,7 +18,7 @@
     0x0D: ("KF_R_PRINT", 0x0100, 0xFFFF),
     0x0E: ("KF_R_DIE", 0x0100, 0xFFFF),
     0x0F: ("KF_R_WEB", 0x0100, 0xFFFF),
-    0x10: ("CONTROL", 0x0001, 0x0003),
+    0x10: ("CONTROL", 0x0001, 0x0007),
 }
 
 ADDRESS = {name: address for address, (name, _, _) in REGISTERS.items()}
@@ -62,6 +62,10 @@
         return bool(self["CONTROL"] & 2)
 
     @property
+    def flat_fault(self):
+        return bool(self["CONTROL"] & 4)
+
+    @property
     def expect_cross(self):
         return signed16(self["EXPECT_CROSS"])
 
diff -ruN a/tests/model/test_chip.py b/tests/model/test_chip.py
--- a/tests/model/test_chip.py	2026-12-25 11:50:15.128784677 +0000
+++ b/tests/model/test_chip.py	2026-12-25 12:03:30.846134417 +0000
@@ -48,7 +48,7 @@
     model = run([config(0x00, 0xFFFF), config(0x01, 0x1234), config(0x10, 0xFFFF)])
     assert model.staging["WIN_LINE_START"] == 0x0FFF
     assert model.staging["WIN_LINE_COUNT"] == 0x34
-    assert model.staging["CONTROL"] == 3
+    assert model.staging["CONTROL"] == 7
 
 
 def test_packet_bytes():
@@ -109,6 +109,29 @@
     assert first.packet_index == 4 + 1 + 8
 
 
+def test_flat_fault_copies():
+    head = [config(0x00, 4), config(0x01, 3), config(0x05, 1), config(0x10, 5)]
+    lines = step_lines(5, 10)
+    model = run(head + [[0x54, 0, 0, 0, 1]] + lines + [config(0x10, 1), [0x54, 0, 0, 0, 2]] + lines)
+    first, second = model.corrections
+    # the along-web family is empty, so flat and not found, and tx_fault is 1 either way
+    assert first.closed_config.flat_fault and not second.closed_config.flat_fault
+    assert first.data[0] & 0b1010 == 0b1000 and second.data[0] & 0b1010 == 0b1000
+    assert first.fault and second.fault
+
+
+def test_transmit_fault():
+    found = peak.Line(peak.Peak(3, 40, 9, 0, 0, 4, 2), 64, 48, True, False)
+    flat = peak.Line(peak.Peak(3, 40, 9, 0, 0, 0, 0), 64, 48, True, True)
+    missing = peak.Line(peak.Peak(0, 0, 0, 0, 0, 0, 0), 0, 0, False, True)
+    assert not chip.transmit_fault(found, found, True)
+    assert not chip.transmit_fault(flat, found, False)
+    assert chip.transmit_fault(flat, found, True)
+    assert chip.transmit_fault(found, flat, True)
+    assert chip.transmit_fault(missing, found, False)
+    assert chip.transmit_fault(found, missing, True)
+
+
 def test_noise_generator():
     noise = stream.Noise(1)
     # state 1103527590, bits 19:16 = 6, noise -2
