--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -121,6 +121,8 @@
   // --------------------------------------------------------------------------
   // Counters
   // --------------------------------------------------------------------------
+  // A write to an error counter's address clears it and loses an event of
+  // the same cycle.
   logic [15:0] symbols_q;
   logic [15:0] crc_errors_q;
   logic [15:0] missed_q;
@@ -140,19 +142,29 @@
       if (ctx_push) begin
         symbols_q <= symbols_q + 16'd1;
       end
-      if (inc_crc_err && crc_errors_q != 16'hFFFF) begin
+      if (reg_wr && reg_addr == REG_CRC_ERRORS) begin
+        crc_errors_q <= 16'd0;
+      end else if (inc_crc_err && crc_errors_q != 16'hFFFF) begin
         crc_errors_q <= crc_errors_q + 16'd1;
       end
-      if (inc_missed && missed_q != 16'hFFFF) begin
+      if (reg_wr && reg_addr == REG_MISSED) begin
+        missed_q <= 16'd0;
+      end else if (inc_missed && missed_q != 16'hFFFF) begin
         missed_q <= missed_q + 16'd1;
       end
-      if (inc_link_drop && link_drops_q != 16'hFFFF) begin
+      if (reg_wr && reg_addr == REG_LINK_DROPS) begin
+        link_drops_q <= 16'd0;
+      end else if (inc_link_drop && link_drops_q != 16'hFFFF) begin
         link_drops_q <= link_drops_q + 16'd1;
       end
-      if (inc_hdr_err && hdr_errors_q != 16'hFFFF) begin
+      if (reg_wr && reg_addr == REG_HDR_ERRORS) begin
+        hdr_errors_q <= 16'd0;
+      end else if (inc_hdr_err && hdr_errors_q != 16'hFFFF) begin
         hdr_errors_q <= hdr_errors_q + 16'd1;
       end
-      if (inc_read_drop && read_drops_q != 16'hFFFF) begin
+      if (reg_wr && reg_addr == REG_READ_DROPS) begin
+        read_drops_q <= 16'd0;
+      end else if (inc_read_drop && read_drops_q != 16'hFFFF) begin
         read_drops_q <= read_drops_q + 16'd1;
       end
     end
--- a/model/icic_model.py
+++ b/model/icic_model.py
@@ -70,6 +70,8 @@
 REG_NUM_MACS   = 0x18
 
 # Writable bits. MODE, WINDOW and TRACK keep only their defined fields.
+OUTCOME_COUNTERS = {REG_CRC_ERRORS: "crc_errors", REG_MISSED: "missed", REG_LINK_DROPS: "link_drops"}
+
 WRITE_MASK = {
     REG_NCAR:   0xFFFF,
     REG_PASSES: 0xFFFF,
@@ -640,6 +642,7 @@
     value: int | None
     released: int
     mode: int
+    clears: tuple = ()
 
 
 @dataclass
@@ -767,6 +770,10 @@
     A symbol still open at the end of the input gives no car_out word, and
     the registers in the result are those after every other symbol.
 
+    A write to CRC_ERRORS, MISSED, LINK_DROPS, HDR_ERRORS or READ_DROPS
+    clears that counter. The clear of CRC_ERRORS, MISSED or LINK_DROPS acts
+    at the same point of the symbol outcomes as a read in its place.
+
     Register reads are exact for ID, the writable registers, SYMBOLS,
     HDR_ERRORS, READ_DROPS, PASS_MAX and NUM_MACS. CRC_ERRORS, MISSED,
     LINK_DROPS and STATUS bits 0 and 1 are exact after a DRAIN marker, and
@@ -849,6 +856,7 @@
         requests = []
         plan = []
         count = {"symbols": 0, "hdr_errors": 0, "read_drops": 0}
+        clears = []
         held = {}
         state = {"open": None, "released": 0, "previous": None}
 
@@ -903,6 +911,12 @@
                 plan.append(("symbol", ordinal))
 
             elif kind == HDR_WRITE:
+                if address == REG_HDR_ERRORS:
+                    count["hdr_errors"] = 0
+                elif address == REG_READ_DROPS:
+                    count["read_drops"] = 0
+                elif address in OUTCOME_COUNTERS:
+                    clears.append((state["released"], address))
                 if address in WRITE_MASK:
                     value = word & WRITE_MASK[address]
                     if address == REG_NCAR:
@@ -912,7 +926,8 @@
             # read: sent at once, held for the last symbol, or dropped
             elif kind == HDR_READ:
                 request = _Request(address, self._read_now(address, registers, count),
-                                   state["released"], registers[REG_MODE])
+                                   state["released"], registers[REG_MODE],
+                                   tuple(a for r, a in clears if r == state["released"]))
                 latest = symbols[-1] if symbols else None
                 if latest is None or latest.ordinal < state["released"]:
                     requests.append(request)
@@ -930,7 +945,7 @@
             else:
                 hdr_error()
 
-        return symbols, requests, plan, registers, count, state["open"]
+        return symbols, requests, plan, registers, count, state["open"], clears
 
     # ------------------------------------------------------------------------
     # Pairing (block specification, section 5.1)
@@ -1018,7 +1033,7 @@
 
     def run(self, local_words, remote=None):
         remote = list(remote or [])
-        symbols, requests, plan, registers, count, open_symbol = self._parse(local_words)
+        symbols, requests, plan, registers, count, open_symbol, clears = self._parse(local_words)
         parsed, outcome, decided, drops_at, flush_at = self._pair(symbols, remote)
         done = [s for s in symbols if s is not open_symbol]
 
@@ -1037,6 +1052,9 @@
                 now.hist_b = 0
             if j in flush_at:
                 now.hist_b = 0
+            for released, address in clears:
+                if released == j:
+                    setattr(now, OUTCOME_COUNTERS[address], 0)
             now.link_drops = _sat_add(now.link_drops, drops_at.get(j, 0))
             symbol.hist_a_before = now.hist_a
             symbol.hist_b_before = now.hist_b
@@ -1113,6 +1131,9 @@
         # events past the last finished symbol
         if len(done) in flush_at or None in flush_at:
             now.hist_b = 0
+        for released, address in clears:
+            if released >= len(done):
+                setattr(now, OUTCOME_COUNTERS[address], 0)
         for at, drops in drops_at.items():
             if at is None or at >= len(done):
                 now.link_drops = _sat_add(now.link_drops, drops)
@@ -1125,7 +1146,9 @@
             value = request.value
             if value is None:
                 released = min(request.released, len(done))
-                snapshot = snapshots[released - 1] if released else _Snapshot()
+                snapshot = _Snapshot(**vars(snapshots[released - 1])) if released else _Snapshot()
+                for address in request.clears:
+                    setattr(snapshot, OUTCOME_COUNTERS[address], 0)
                 value = {
                     REG_STATUS:     status(snapshot, request.mode),
                     REG_CRC_ERRORS: snapshot.crc_errors,
--- a/model/test_link.py
+++ b/model/test_link.py
@@ -513,3 +513,42 @@
     assert res.registers[REG_LINK_DROPS] == HELD_NCAR + 2
     assert res.registers[REG_MISSED] == 1
 
+
+
+# ----------------------------------------------------------------------------
+# Counter clear
+# ----------------------------------------------------------------------------
+def link_reads():
+    return [read_word(a) for a in (REG_CRC_ERRORS, REG_MISSED, REG_LINK_DROPS)]
+
+
+def read_values(res):
+    return [data & 0xFFFF for hdr, data, _ in res.out if hdr and data >> 28 == 3]
+
+
+def test_write_clears_one_counter():
+    remotes = [remote(i) for i in range(3)]
+    remotes[1].words[-1] ^= 1
+    words = local(range(3)) + [DRAIN] + link_reads() + [write_word(REG_CRC_ERRORS, 0x1234)] + link_reads()
+    res = IcicModel().run(words, remotes + [remote(9)])
+    assert read_values(res) == [1, 0, 0, 0, 0, 0]
+    assert res.registers[REG_CRC_ERRORS] == 0
+
+
+def test_clear_then_count_again():
+    remotes = [remote(i) for i in range(5)]
+    remotes[1].words[-1] ^= 1
+    remotes[3].words[-1] ^= 1
+    words = (local(range(2)) + [DRAIN, write_word(REG_CRC_ERRORS, 0)] + link_reads()
+             + [w for i in range(2, 5) for w in body(i, i)] + [DRAIN] + link_reads())
+    res = IcicModel().run(words, remotes + [remote(9)])
+    assert read_values(res) == [0, 0, 0, 1, 0, 0]
+
+
+def test_unknown_header_does_not_clear():
+    remotes = [remote(i) for i in range(3)]
+    remotes[1].words[-1] ^= 1
+    unknown = [(1 << 31) | (kind << 28) | (REG_CRC_ERRORS << 20) for kind in (3, 5, 7)]
+    words = local(range(3)) + [DRAIN] + unknown + link_reads()
+    res = IcicModel().run(words, remotes + [remote(9)])
+    assert read_values(res) == [1, 0, 0]
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1308,6 +1308,11 @@
     case.symbol(13, 11, pace=20, pause=3000, given=0, timed_fill=True)
     case.symbol(14, 12, pace="burst")
     closing_reads(case)
+
+    # Error counters cleared by writes, after the run of release 1.3
+    case.reset()
+    counter_clear(case)
+    closing_reads(case, LINK_READS)
     return case
 
 
@@ -1324,6 +1329,64 @@
     return case
 
 
+def unknown_header(kind, address):
+    return header_word(kind, address, 0)
+
+
+def counter_clear(case):
+    """Each error counter cleared by a write to its address, alone, in traffic and saturated."""
+    case.ncar = 64
+    counters = (REG_CRC_ERRORS, REG_MISSED, REG_LINK_DROPS, REG_HDR_ERRORS, REG_READ_DROPS)
+    counted = (REG_CRC_ERRORS, REG_MISSED, REG_HDR_ERRORS, REG_READ_DROPS)
+    setup(case, 64)
+
+    # counts in every counter but LINK_DROPS, whose count the give-up timing decides
+    for word in range(3):
+        case.local_word(carrier_word(20 * word, -10 * word), 2)
+    faults = {1: {"crc_flip": 0x0010}, 3: None}
+    for number in range(5):
+        inserts = {12: [read_word(REG_ID)] * 12} if number == 4 else None
+        case.symbol(number, 0x0C00 + number, pace=20, remote=faults.get(number, "normal"), inserts=inserts)
+    case.wait_out()
+    for address in counted:
+        case.read(address, 4)
+
+    # unknown headers and writes elsewhere leave every count
+    for address in counters:
+        for kind in (3, 5, 7):
+            case.local_word(unknown_header(kind, address), 2)
+    for address in (REG_ID, REG_STATUS, REG_SYMBOLS, 0x0A, 0x19, 0xFF, REG_PASS_MAX, REG_NUM_MACS):
+        case.write(address, 0xFFFF, 2)
+    for address in counted:
+        case.read(address, 4)
+
+    # each counter alone
+    for address in counters:
+        case.write(address, 0x5A5A, 2)
+        for other in counters:
+            if other != REG_LINK_DROPS or address == REG_LINK_DROPS:
+                case.read(other, 2)
+
+    # a clear in traffic, between two header errors of one symbol
+    inserts = {5: [unknown_header(3, REG_HDR_ERRORS)], 20: [write_word(REG_HDR_ERRORS, 0)],
+               40: [unknown_header(5, REG_HDR_ERRORS), read_word(REG_HDR_ERRORS)]}
+    case.symbol(5, 0x0C05, pace=20, inserts=inserts)
+    case.symbol(6, 0x0C06, pace=20, remote={"crc_flip": 0x0100})
+    case.wait_out()
+    case.read(REG_CRC_ERRORS, 4)
+    case.write(REG_CRC_ERRORS, 0, 2)
+    case.read(REG_CRC_ERRORS, 2)
+
+    # a saturated counter
+    for word in range(65540):
+        case.local_word(carrier_word(word & 0xFF, 0), 1)
+    case.read(REG_HDR_ERRORS, 4)
+    case.write(REG_HDR_ERRORS, 0, 2)
+    case.read(REG_HDR_ERRORS, 2)
+    case.local_word(carrier_word(1, 1), 2)
+    case.read(REG_HDR_ERRORS, 2)
+
+
 CASES = [workload, idle, link_reset, tx_clk_stop, crc_injection, partner_stop, pairing, config,
          window_static, backpressure, headers, test_mode]
 
--- a/tb/icic_tb.sv
+++ b/tb/icic_tb.sv
@@ -7,7 +7,7 @@
 
 module icic_tb;
 
-  localparam int ENTRIES    = 16384;
+  localparam int ENTRIES    = 131072;
   localparam int MAX_ERRORS = 8;
   localparam int MAX_MEASURED = 16;
   localparam int STALL_LIMIT  = 40000;
