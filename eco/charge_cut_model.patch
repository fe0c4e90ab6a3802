diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-28 15:04:51.701183155 +0000
+++ b/model/gen_cases.py	2026-12-28 16:40:08.368085154 +0000
@@ -24,15 +24,32 @@
     kind 4  pace: gaps between words (0 random 0 to 3 cycles, 1 back to back,
             2 random 0 to 7 cycles)
     kind 5  drain: wait as for a write, without the write
+    kind 6  pulse: point_ready high for exactly argument cycles while a point
+            waits, then back to the last choice made with 0 cycles
+    kind 7  check: wait until the case has received argument[47:32] points
+            and SLICES_SCANNED has reached [75:60], then 100 more cycles; then
+            POINTS_SENT must have risen by argument[47:32] and POINTS_CUT by
+            argument[31:16] since the start of the case, and CHARGE_MIN must
+            read argument[15:0]
+    kind 8  write in flight: after argument[47:32] cycles, write
+            argument[31:0] to the APB address alongside the events that
+            follow, without waiting for the traffic to settle
+    kind 9  reset at its minimum length: argument 0 presetn alone, 1 rst_n
+            alone. After rst_n the testbench drops the expected points that
+            the case had not received, [91:76] being the points expected
+            before the reset, and counts the case's counters from zero.
     kind 15 end of the case
 
 NAME.points.hex
     The expected points in order, one 64-bit point per line.
 
 NAME.counters.hex
-    The expected change of the six counters over the case (HITS_ACCEPTED,
-    WORDS_OLD, HITS_OUT_OF_RANGE, MARKERS, SLICES_SCANNED, POINTS_SENT), one
-    32-bit value per line. The change of POINTS_SENT is the number of points.
+    The expected change of the counters over the case (HITS_ACCEPTED,
+    WORDS_OLD, HITS_OUT_OF_RANGE, MARKERS, SLICES_SCANNED, POINTS_SENT and,
+    in cases that write CHARGE_MIN, POINTS_CUT), one 32-bit value per line.
+    The testbench reads a missing POINTS_CUT line as no change. The change of
+    POINTS_SENT is the number of points. After a core reset event the changes
+    count from the reset.
 
 The model drains every closed slice at once, so a register write must land
 where its outcome does not depend on timing. Before a write or a drain the
@@ -41,7 +58,13 @@
 core cycles, so every closed slice has been scanned and merged and every word
 has left the scatter. Open slices may stay open across a write, because they
 are scanned after it. Every case starts with writes of CONTROL (with resync)
-and the three offsets, and ends with every slice closed.
+and the three offsets, and ends with every slice closed. A case that writes
+CHARGE_MIN writes it back to 0 at its end.
+
+A write in flight changes CHARGE_MIN while points are formed. Its expected
+points and counters are those of the old threshold. The testbench lets each
+point whose charge lies between the old and the new threshold go missing once
+the write has started, and accounts for it as cut.
 
 The partition run feeds one hcm_partition directly, and its cases have two
 files each:
@@ -90,8 +113,15 @@
 KIND_IDLE = 3
 KIND_PACE = 4
 KIND_DRAIN = 5
+KIND_PULSE = 6
+KIND_CHECK = 7
+KIND_WRITE_IN_FLIGHT = 8
+KIND_RESET = 9
 KIND_END = 15
 
+RESET_APB = 0
+RESET_CORE = 1
+
 READY_RANDOM = 0
 READY_HIGH = 1
 READY_LOW = 2
@@ -109,6 +139,9 @@
         self.model = hcm.Model()
         self.lines = []
         self.offsets = [0, 0, 0]
+        self.uses_cut = False
+        self.points_before_reset = []
+        self.stall_start = None
         self.write(hcm.ADDRESS_CONTROL, 2 | tolerance)
         for plane, offset in enumerate(offsets):
             self.write(hcm.ADDRESS_OFFSET[plane], offset & 0x1FF)
@@ -124,6 +157,8 @@
     def write(self, address, data):
         self.event(KIND_WRITE, address, data & 0xFFFFFFFF)
         self.model.write(address, data)
+        if address == hcm.ADDRESS_CHARGE_MIN:
+            self.uses_cut = True
         for plane, plane_address in hcm.ADDRESS_OFFSET.items():
             if address == plane_address:
                 self.offsets[plane] = hcm.sign_extend_offset(data)
@@ -146,6 +181,50 @@
     def drain(self):
         self.event(KIND_DRAIN)
 
+    # Charge cut controls
+
+    def charge_min(self, value):
+        self.write(hcm.ADDRESS_CHARGE_MIN, value)
+
+    def stall(self):
+        """Hold point_ready low from here on, after every earlier point has left."""
+        self.drain()
+        self.ready(READY_LOW)
+        self.stall_start = len(self.model.point_order)
+        self.stall_transfers = 0
+
+    def stalled_state(self):
+        cut_flags = [cut for _point, cut in self.model.point_order[self.stall_start:]]
+        sent_before = sum(1 for _point, cut in self.model.point_order[:self.stall_start] if not cut)
+        cut_before = self.stall_start - sent_before
+        held = sum(1 for cut in cut_flags if not cut) - self.stall_transfers
+        return sent_before + self.stall_transfers, cut_before + hcm.cuts_while_stalled(cut_flags, self.stall_transfers), held
+
+    def check(self):
+        received, cut, _held = self.stalled_state()
+        received -= len(self.points_before_reset)
+        assert received < 1 << 16 and cut < 1 << 16
+        self.event(KIND_CHECK, argument=(received << 32) | (cut << 16) | self.model.charge_min)
+
+    def pulse(self):
+        """One transfer while the port is stalled, which a check must precede."""
+        _received, _cut, held = self.stalled_state()
+        assert held > 0, (self.name, "a pulse needs a point held at the port")
+        self.event(KIND_PULSE, argument=1)
+        self.stall_transfers += 1
+
+    def write_in_flight(self, address, data, delay):
+        self.event(KIND_WRITE_IN_FLIGHT, address, (delay << 32) | (data & 0xFFFFFFFF))
+        self.uses_cut = True
+
+    def reset(self, which):
+        self.event(KIND_RESET, argument=which)
+        if which == RESET_CORE:
+            self.points_before_reset += self.model.points
+            self.model.reset()
+            self.offsets = [0, 0, 0]
+            self.stall_start = None
+
     # Hit words
 
     def word(self, value):
@@ -179,20 +258,27 @@
             last = max(self.model.open_slices, key=self.model.distance)
             self.marker(last)
         assert not self.model.open_slices
+        if self.uses_cut:
+            self.charge_min(0)
         self.event(KIND_END)
 
     def save(self, folder):
+        points = self.points_before_reset + self.model.points
+        counters = self.model.counter_values()
+        if not self.uses_cut:
+            assert counters[-1] == 0, self.name
+            counters = counters[:-1]
         assert len(self.lines) < 8192, self.name
-        assert len(self.model.points) < 4096, self.name
+        assert len(points) < 4096, self.name
         with open(os.path.join(folder, self.name + ".in.hex"), "w") as handle:
             handle.write(HEADER)
             handle.writelines(line + "\n" for line in self.lines)
         with open(os.path.join(folder, self.name + ".points.hex"), "w") as handle:
             handle.write(HEADER)
-            handle.writelines(f"{point:016x}\n" for point in self.model.points)
+            handle.writelines(f"{point:016x}\n" for point in points)
         with open(os.path.join(folder, self.name + ".counters.hex"), "w") as handle:
             handle.write(HEADER)
-            handle.writelines(f"{value:08x}\n" for value in self.model.counter_values())
+            handle.writelines(f"{value:08x}\n" for value in counters)
 
     # Queries for the checks below
 
@@ -1024,6 +1110,250 @@
     return case
 
 
+# Charge cut
+
+NOISE_CHARGE = 10
+MIDDLE_CHARGE = 100
+TRACK_CHARGE = 300
+CUT_THRESHOLD = 50
+SWITCH_THRESHOLD = 200
+
+
+def formed_charges(case, start=0):
+    return [(hcm.point_charge(point), cut) for point, cut in case.model.point_order[start:]]
+
+
+def full_span(case, tick, first_wire, position):
+    """A 16-wire track at the largest code, whose cluster carries the largest Q (49,152)."""
+    for index in range(hcm.SPAN_WIRES):
+        case.crossing(first_wire + index, position + index, tick, 4095)
+
+
+# Steps whose base-3 digits are 0 or 1 hold no three in arithmetic progression, and
+# crossings at one position on such wires give no further coincidences
+LONE_STEPS = (0, 1, 3, 4, 9, 10, 12, 13)
+
+
+def lone_points(case, tick, charges, first_wire=10, spacing=10, position=64):
+    """Isolated crossings at one position on spaced wires, which leave in wire order."""
+    assert len(charges) <= len(LONE_STEPS)
+    for step, charge in zip(LONE_STEPS, charges):
+        case.crossing(first_wire + spacing * step, position, tick, charge)
+
+
+def cut_levels():
+    """Thresholds at, below and above the points' charges, up to the largest Q."""
+    rng = random.Random(71)
+    case = Case("cut_levels")
+    tick = 40000
+    thresholds = (0, 1, 2, 3, 6, 7, 111, 112, 113, 384, 385, 450, 451, 0x00FF, 0x0100, 0x5555, 0x7FFF,
+                  0x8000, 0xAAAA, 0xC000, 0xC001, 0xFFFF, 0)
+    equal = 0
+    for threshold in thresholds:
+        case.charge_min(threshold)
+        start = len(case.model.point_order)
+
+        # Single wires at every code, a three-wire track (Q = 450) and the largest cluster
+        lone_points(case, tick, [hcm.CODE_LOWER_BOUND[code] for code in range(0, 16, 2)], spacing=5)
+        for wire, position, charge in ((150, 20, 50), (151, 21, 300), (152, 22, 10)):
+            case.crossing(wire, position, tick, charge)
+        case.marker(tick)
+        tick += 1
+        lone_points(case, tick, [hcm.CODE_LOWER_BOUND[code] for code in range(1, 16, 2)], first_wire=15, spacing=5)
+        full_span(case, tick, 180, 40)
+        realistic_slice(case, rng, tick, 16)
+        case.marker(tick)
+        tick += 1
+
+        charges = formed_charges(case, start)
+        check(all(cut == (charge < threshold) for charge, cut in charges), "cut_levels: the model cuts by Q < CHARGE_MIN")
+        equal += any(charge == threshold for charge, _cut in charges)
+        if 2 < threshold <= 49152:
+            check(any(cut for _charge, cut in charges) and not all(cut for _charge, cut in charges),
+                  f"cut_levels: threshold {threshold} must send some points and cut others")
+    check(equal >= 6, "cut_levels needs points whose Q equals the threshold")
+    check(any(charge == 49152 for charge, _cut in formed_charges(case)), "cut_levels needs the largest Q")
+    case.finish()
+    return case
+
+
+def cut_all():
+    """Every point cut, over random slices, wide tracks and full tables."""
+    rng = random.Random(72)
+    case = Case("cut_all", tolerance=1)
+    case.charge_min(0xFFFF)
+    tick = 41000
+    for index in range(12):
+        realistic_slice(case, rng, tick, 30)
+        if index % 4 == 0:
+            parallel_tracks(case, tick, 10, rng)
+        if index % 4 == 1:
+            full_span(case, tick, 60, 50)
+        case.marker(tick)
+        tick += 1
+    case.finish()
+    check(not case.model.points and case.model.counters["POINTS_CUT"] > 100, "cut_all must cut every point")
+    return case
+
+
+def cut_backlog(name, slice_points):
+    """The workload's backlog of 32 slices, each holding the crossings at position 60
+    of slice_points(index) as (wire, charge), with CHARGE_MIN set."""
+    case = Case(name)
+    case.charge_min(CUT_THRESHOLD)
+    base = 5000
+    case.pace(PACE_BURST)
+    for index in range(32):
+        for wire, charge in slice_points(index):
+            case.crossing(wire, 60, base + index, charge)
+    case.idle(60)
+    case.ready(READY_HIGH)
+    for index in range(32):
+        case.marker(base + index)
+    case.finish()
+    return case
+
+
+def workload_cut():
+    # The workload's crossing, cut in every odd slice but the last
+    def slice_points(index):
+        return ((100, NOISE_CHARGE if index % 2 and index != 31 else 100 + index),)
+
+    case = cut_backlog("workload_cut", slice_points)
+    check(len(case.model.points) == 17 and case.model.counters["POINTS_CUT"] == 15, "workload_cut must cut about half")
+    return case
+
+
+def workload_cut_all():
+    # Only the first and the last slice send a point; the 30 between are cut whole
+    def slice_points(index):
+        return ((100, TRACK_CHARGE if index in (0, 31) else NOISE_CHARGE),)
+
+    case = cut_backlog("workload_cut_all", slice_points)
+    check(len(case.model.points) == 2 and case.model.counters["POINTS_CUT"] == 30, "workload_cut_all needs 2 points")
+    return case
+
+
+def cut_stall():
+    """Cut points behind a stalled point port: they wait while the output stage
+    holds two sent points, and are dropped at once while it has room."""
+    case = Case("cut_stall")
+    case.charge_min(CUT_THRESHOLD)
+    sent, cut = TRACK_CHARGE, NOISE_CHARGE
+    tick = 42000
+    lone_points(case, tick, (sent, cut, sent))
+    case.marker(tick)
+    case.stall()
+
+    # Two sent points fill the stage, so the cut points behind them wait
+    tick += 1
+    lone_points(case, tick, (sent, sent, cut, sent, cut, cut, sent, cut), spacing=6)
+    case.marker(tick)
+    case.check()
+    for _ in range(3):
+        case.pulse()
+        case.check()
+
+    # One point held: cut points go at once, until a sent point fills the stage again
+    tick += 1
+    lone_points(case, tick, (cut, cut, cut))
+    case.marker(tick)
+    case.check()
+    tick += 1
+    lone_points(case, tick, (sent, cut, cut))
+    case.marker(tick)
+    case.check()
+    case.pulse()
+    case.check()
+    case.pulse()
+    case.check()
+    case.ready(READY_HIGH)
+    case.finish()
+
+    cuts = [hcm.cuts_while_stalled([flag for _point, flag in case.model.point_order[3:]], transfers) for transfers in range(6)]
+    check(cuts == [0, 1, 3, 7, 9, 9], f"cut_stall steps are {cuts}")
+    return case
+
+
+def cut_pending(name, which):
+    """A cut point waits behind two held points when a reset comes."""
+    case = Case(name)
+    case.charge_min(CUT_THRESHOLD)
+    tick = 43000
+    case.stall()
+    lone_points(case, tick, (TRACK_CHARGE, TRACK_CHARGE, NOISE_CHARGE, TRACK_CHARGE, NOISE_CHARGE))
+    case.marker(tick)
+    case.check()
+    case.reset(which)
+
+    if which == RESET_APB:
+        # CHARGE_MIN holds, and the waiting points move on when point_ready rises
+        case.check()
+        case.pulse()
+        case.check()
+        case.ready(READY_HIGH)
+    else:
+        # CHARGE_MIN is 0 again, so noise points are sent
+        case.ready(READY_RANDOM)
+        case.write(hcm.ADDRESS_CONTROL, 2)
+    tick += 1
+    lone_points(case, tick, (NOISE_CHARGE, TRACK_CHARGE, NOISE_CHARGE), first_wire=40, spacing=30)
+    case.marker(tick)
+    case.finish()
+    check(case.model.counters["POINTS_CUT"] == (4 if which == RESET_APB else 0), f"{name} cut count")
+    return case
+
+
+def cut_switch():
+    """CHARGE_MIN raised while a backlog of slices leaves. Each slice sends a point
+    of Q 384, then one of Q 112 that the new threshold cuts, then cuts one of Q 10."""
+    case = Case("cut_switch")
+    tick = 44000
+    for delay in (20, 60, 100, 141):
+        case.charge_min(CUT_THRESHOLD)
+        case.pace(PACE_BURST)
+        for index in range(25):
+            charges = (TRACK_CHARGE,) if index == 24 else (TRACK_CHARGE, MIDDLE_CHARGE, NOISE_CHARGE)
+            lone_points(case, tick + index, charges, first_wire=100, spacing=10, position=60)
+        case.idle(60)
+        case.ready(READY_HIGH)
+        for index in range(25):
+            case.marker(tick + index)
+        case.write_in_flight(hcm.ADDRESS_CHARGE_MIN, SWITCH_THRESHOLD, delay)
+        case.pace(PACE_RANDOM)
+        tick += 25
+    case.finish()
+    charges = formed_charges(case)
+    middles = [charge for charge, _cut in charges if CUT_THRESHOLD <= charge < SWITCH_THRESHOLD]
+    check(len(middles) == 96 and charges[-1][0] >= SWITCH_THRESHOLD, "cut_switch must end each burst on a sent point")
+    return case
+
+
+def cut_counting():
+    """Light slices that send one point and then cut one, so POINTS_CUT moves for a long time."""
+    rng = random.Random(73)
+    case = Case("cut_counting")
+    case.charge_min(CUT_THRESHOLD)
+    case.ready(READY_HIGH)
+    tick = 45000
+    for index in range(80):
+        wire = 70 + 2 * (index % 40)
+        position = clamp_position(wire + 60, 20 + index % 80)
+        case.crossing(wire, position, tick, 150 + rng.randrange(2000))
+        case.crossing(wire + 60, position, tick, rng.randrange(40))
+        case.marker(tick)
+        tick += 1
+    case.finish()
+    check([cut for _charge, cut in formed_charges(case)] == [False, True] * 80, "cut_counting must alternate")
+    return case
+
+
+def cut_cases():
+    return [cut_levels(), cut_all(), workload_cut(), workload_cut_all(), cut_stall(),
+            cut_pending("cut_pending_apb", RESET_APB), cut_pending("cut_pending_core", RESET_CORE),
+            cut_switch(), cut_counting()]
+
+
 # Partition run
 
 
@@ -1352,6 +1682,7 @@
         short_case("short_2", 53, slices=10, tolerance=1),
         counting_case(),
     ]
+    cases += cut_cases()
     return cases
 
 
diff -ruN a/model/hcm_model.py b/model/hcm_model.py
--- a/model/hcm_model.py	2026-12-28 15:04:51.701289174 +0000
+++ b/model/hcm_model.py	2026-12-28 15:08:04.456094823 +0000
@@ -17,8 +17,9 @@
 ADDRESS_ID = 0x000
 ADDRESS_CONTROL = 0x004
 ADDRESS_OFFSET = {PLANE_U: 0x008, PLANE_V: 0x00C, PLANE_Y: 0x010}
-ADDRESS_COUNTERS = (0x020, 0x024, 0x028, 0x02C, 0x030, 0x034)
-ID_VALUE = 0x48434D01
+ADDRESS_CHARGE_MIN = 0x014
+ADDRESS_COUNTERS = (0x020, 0x024, 0x028, 0x02C, 0x030, 0x034, 0x038)
+ID_VALUE = 0x48434D02
 
 COUNTER_NAMES = (
     "HITS_ACCEPTED",
@@ -27,6 +28,7 @@
     "MARKERS",
     "SLICES_SCANNED",
     "POINTS_SENT",
+    "POINTS_CUT",
 )
 
 CODE_LOWER_BOUND = (0, 4, 8, 12, 16, 24, 32, 48, 64, 96, 128, 192, 256, 512, 1024, 2048)
@@ -39,6 +41,8 @@
 FLAG_TABLE_FULL = 2
 FLAG_SPAN = 1
 
+OUTPUT_STAGE_POINTS = 2
+
 
 def charge_code(charge):
     code = 0
@@ -172,6 +176,26 @@
     return pack_point(tick, wire_centroid, position_centroid, total, len(cluster.runs), flags)
 
 
+def point_charge(point):
+    return (point >> 7) & 0xFFFF
+
+
+def cuts_while_stalled(cut_flags, transfers):
+    """Cut points counted so far, for points formed in order while point_ready
+    allowed only the given number of transfers. The output stage holds two
+    sent points, and once both are held the next point waits, cut or not."""
+    held = -transfers
+    counted = 0
+    for cut in cut_flags:
+        if held >= OUTPUT_STAGE_POINTS:
+            break
+        if cut:
+            counted += 1
+        else:
+            held += 1
+    return counted
+
+
 def merge_runs(tick, runs, codes):
     """Cluster the runs of one slice and return its points in closing order."""
     points = []
@@ -237,11 +261,14 @@
 
     def reset(self):
         self.tolerance = 0
+        self.charge_min = 0
         self.offsets = {PLANE_U: 0, PLANE_V: 0, PLANE_Y: 0}
         self.counters = dict.fromkeys(COUNTER_NAMES, 0)
         self.base = None
         self.open_slices = {}
         self.points = []
+        self.cut_points = []
+        self.point_order = []
         self.slice_log = []
 
     # Registers
@@ -257,6 +284,9 @@
             if address == plane_address:
                 self.offsets[plane] = sign_extend_offset(data)
                 return True
+        if address == ADDRESS_CHARGE_MIN:
+            self.charge_min = data & 0xFFFF
+            return True
         return False
 
     def read(self, address):
@@ -267,6 +297,8 @@
         for plane, plane_address in ADDRESS_OFFSET.items():
             if address == plane_address:
                 return self.offsets[plane] & 0xFFFFFFFF
+        if address == ADDRESS_CHARGE_MIN:
+            return self.charge_min
         if address in ADDRESS_COUNTERS:
             return self.counters[COUNTER_NAMES[ADDRESS_COUNTERS.index(address)]] & 0xFFFFFFFF
         return None
@@ -330,9 +362,20 @@
     def drain(self, closed):
         rows = coincidence_rows(*closed.planes, self.tolerance)
         runs = slice_runs(rows)
-        points = merge_runs(closed.tick, runs, closed.codes)
+        formed = merge_runs(closed.tick, runs, closed.codes)
         self.counters["SLICES_SCANNED"] += 1
+
+        # Cut every point whose summed charge lies below CHARGE_MIN
+        points = []
+        for point in formed:
+            cut = point_charge(point) < self.charge_min
+            self.point_order.append((point, cut))
+            if cut:
+                self.cut_points.append(point)
+            else:
+                points.append(point)
         self.counters["POINTS_SENT"] += len(points)
+        self.counters["POINTS_CUT"] += len(formed) - len(points)
         self.points.extend(points)
         self.slice_log.append((closed.tick, runs, points))
 
--- a/tests/test_model.py	2026-12-28 15:04:51.710739491 +0000
+++ b/tests/test_model.py	2026-12-28 15:08:49.001316183 +0000
@@ -70,7 +70,7 @@
     expect(
         "single crossing counters",
         model.counter_values(),
-        [3, 0, 0, 1, 1, 1],
+        [3, 0, 0, 1, 1, 1, 0],
     )
 
 
@@ -273,7 +273,7 @@
     ]
     model = hcm.run_events(events)
     expect("event list points", fields(model.points), [point(5, 1600, 480, 112, 1)])
-    expect("event list counters", model.counter_values(), [3, 0, 1, 1, 1, 1])
+    expect("event list counters", model.counter_values(), [3, 0, 1, 1, 1, 1, 0])
 
 
 # Registers
@@ -283,7 +283,58 @@
     model.write(hcm.ADDRESS_CONTROL, 3)
     expect("offset sign extension", model.read(hcm.ADDRESS_OFFSET[hcm.PLANE_V]), 0xFFFFFFFF)
     expect("control reads", model.read(hcm.ADDRESS_CONTROL), 1)
-    expect("identification", model.read(hcm.ADDRESS_ID), 0x48434D01)
+    expect("identification", model.read(hcm.ADDRESS_ID), 0x48434D02)
+    expect("CHARGE_MIN after reset", model.read(hcm.ADDRESS_CHARGE_MIN), 0)
+    expect("CHARGE_MIN takes bits 15 to 0", (model.write(hcm.ADDRESS_CHARGE_MIN, 0xFFFF1234),
+                                             model.read(hcm.ADDRESS_CHARGE_MIN)), (True, 0x1234))
+    expect("POINTS_CUT reads", model.read(0x038), 0)
+    expect("POINTS_CUT refuses a write", model.write(0x038, 5), False)
+    expect("unused address 0x018", (model.read(0x018), model.write(0x018, 1)), (None, False))
+    model.reset()
+    expect("reset clears CHARGE_MIN", model.read(hcm.ADDRESS_CHARGE_MIN), 0)
+
+
+# Charge cut: the single crossing has Q = 112, the three-wire track Q = 450
+def test_charge_cut():
+    for threshold, sent in ((0, 1), (1, 1), (111, 1), (112, 1), (113, 0), (0xFFFF, 0)):
+        model = hcm.Model()
+        model.write(hcm.ADDRESS_CHARGE_MIN, threshold)
+        crossing(model, 100, 30, 5, 100)
+        model.word(hcm.marker_word(5))
+        expect(f"single crossing at CHARGE_MIN {threshold}", (len(model.points), model.counter_values()[5:]),
+               (sent, [sent, 1 - sent]))
+
+    # Q = 56 + 384 + 10 for the track, 112 for the crossing on wire 200
+    for threshold, wanted in ((450, [450]), (451, []), (113, [450]), (112, [450, 112])):
+        model = hcm.Model()
+        model.write(hcm.ADDRESS_CHARGE_MIN, threshold)
+        for wire, position, charge in ((70, 20, 50), (71, 21, 300), (72, 22, 10)):
+            crossing(model, wire, position, 9, charge)
+        crossing(model, 200, 20, 9, 100)
+        model.word(hcm.marker_word(9))
+        expect(f"track and crossing at CHARGE_MIN {threshold}", [p["charge"] for p in fields(model.points)], wanted)
+        expect(f"cut count at CHARGE_MIN {threshold}", model.counters["POINTS_CUT"], 2 - len(wanted))
+        expect(f"point order at CHARGE_MIN {threshold}",
+               [(hcm.point_charge(point), cut) for point, cut in model.point_order],
+               [(450, 450 < threshold), (112, 112 < threshold)])
+
+    # A new threshold applies to slices drained after the write
+    model = hcm.Model()
+    crossing(model, 100, 30, 5, 100)
+    model.write(hcm.ADDRESS_CHARGE_MIN, 200)
+    model.word(hcm.marker_word(5))
+    crossing(model, 100, 30, 6, 300)
+    model.word(hcm.marker_word(6))
+    expect("threshold written before the marker", (len(model.points), model.counters["POINTS_CUT"]), (1, 1))
+
+
+# Cut points behind a low point_ready: S S C S C C S C, two sent points held
+def test_cuts_while_stalled():
+    order = [False, False, True, False, True, True, False, True]
+    counted = [hcm.cuts_while_stalled(order, transfers) for transfers in range(5)]
+    expect("cuts counted after 0 to 4 transfers", counted, [0, 1, 3, 4, 4])
+    expect("cuts ahead of the first sent point", hcm.cuts_while_stalled([True, True, False, True], 0), 3)
+    expect("every point cut", hcm.cuts_while_stalled([True] * 5, 0), 5)
 
 
 def main():
