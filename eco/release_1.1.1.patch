Release 1.1.1 on release 1.1: the testbench reads its cases from the
folder given by +cases, and run pairing fills the receiver behind a held
start past its 258 words and checks the drops, the kept words and the
recovery of branch B against the model. Written with git diff from the
sources of release 1.1; make applies it after eco/release_1.1.patch.

diff --git a/model/icic_model.py b/model/icic_model.py
index 509bde5..274ebf3 100644
--- a/model/icic_model.py
+++ b/model/icic_model.py
@@ -21,6 +21,11 @@ READ_QUEUE    = 16
 ID_VALUE      = 0x1C1C
 LINK_LEAD     = 1
 
+# A held start keeps the head register and the macro's read output full, so
+# the receiver holds two words more than the RX FIFO macro.
+RX_FIFO_WORDS = 256
+RX_HELD_WORDS = RX_FIFO_WORDS + 2
+
 # ----------------------------------------------------------------------------
 # Window tables, Q14
 # ----------------------------------------------------------------------------
@@ -531,7 +536,8 @@ class RemoteSymbol:
 
     after is the number of local symbol starts accepted since reset when its
     start word reaches the pairing decision, and frame_drops the counts that
-    the receiver's framing added to LINK_DROPS among its words.
+    the receiver's framing added to LINK_DROPS among its words. full_drops
+    counts the words behind it that a full RX FIFO dropped.
     """
 
     words: list
@@ -539,6 +545,7 @@ class RemoteSymbol:
     flush_before: bool = False
     after: int | None = None
     frame_drops: int = 0
+    full_drops: int = 0
 
 
 @dataclass
@@ -769,7 +776,10 @@ class IcicModel:
     give-up (all words after the first giveup_at carriers), so it can
     differ from the block by the few carriers that the receiver has passed
     on when it gives up. The words of a discarded symbol are not counted.
-    The RX FIFO has no limit here, so no word is dropped for a full FIFO.
+    Words that a full RX FIFO dropped (RemoteSymbol.full_drops) are counted,
+    and the caller leaves them out of the remote symbols. The RX FIFO fills
+    only behind a held start, which link.fill_while_held models with the
+    capacity RX_HELD_WORDS.
     STATUS bit 2 reads 0 and bit 3 follows MODE bit 1.
     """
 
@@ -941,7 +951,7 @@ class IcicModel:
             at = candidates[p] if p < len(candidates) else None
             if partner.flush_before:
                 flush_at.append(at)
-            stray = parse.stray + partner.frame_drops
+            stray = parse.stray + partner.frame_drops + partner.full_drops
             if stray:
                 drops_at[at] = drops_at.get(at, 0) + stray
             if parse.index is None or blocked:
diff --git a/model/link.py b/model/link.py
index 1652112..a5b7837 100644
--- a/model/link.py
+++ b/model/link.py
@@ -3,6 +3,7 @@
 # Link framing, transmitter timing and receiver alignment
 # ============================================================================
 
+from model import icic_model
 from model.icic_model import HDR_SYMBOL, RemoteSymbol, header_type
 
 # ----------------------------------------------------------------------------
@@ -232,7 +233,8 @@ class LinkReceiver:
 
     log holds each word written into the RX FIFO and a DROPPED entry for each
     count that a partial word adds to LINK_DROPS. A word is taken at the
-    rising edge after its last beat. The FIFO's own limit is left out.
+    rising edge after its last beat. The FIFO's own limit is left out here
+    (see fill_while_held).
     """
 
     def __init__(self):
@@ -307,3 +309,19 @@ def remote_symbols(log):
     if not started and not symbols[0].words and not symbols[0].frame_drops:
         return []
     return symbols
+
+
+def fill_while_held(words, capacity=None):
+    """Remote symbols as the receiver keeps them while the first start waits.
+
+    words are the partner's words from the held start on, all sent before
+    the start is decided. The receiver keeps capacity words (RX_HELD_WORDS
+    by default) and drops and counts every later one. Returns the kept words
+    split at each start, with the dropped count on the last symbol.
+    """
+    if capacity is None:
+        capacity = icic_model.RX_HELD_WORDS
+    kept = list(words[:capacity])
+    symbols = remote_symbols(kept)
+    symbols[-1].full_drops = max(len(words) - capacity, 0)
+    return symbols
diff --git a/model/test_link.py b/model/test_link.py
index ee98433..839f5c9 100644
--- a/model/test_link.py
+++ b/model/test_link.py
@@ -10,10 +10,12 @@ import pytest
 
 from model.icic_model import (
     DRAIN, LINK_LEAD, REG_CRC_ERRORS, REG_LINK_DROPS, REG_MISSED, REG_MODE, REG_NCAR, REG_STATUS,
-    IcicModel, RemoteSymbol, carrier_word, crc16_bytes, crc16_words, crc_word,
-    read_word, symbol_word, with_crc, write_word,
+    RX_FIFO_WORDS, RX_HELD_WORDS, IcicModel, RemoteSymbol, carrier_word, crc16_bytes, crc16_words,
+    crc_word, read_word, symbol_word, with_crc, write_word,
+)
+from model.link import (
+    LinkReceiver, LinkTransmitter, edges, fill_while_held, remote_symbols, run_transmitter,
 )
-from model.link import LinkReceiver, LinkTransmitter, edges, remote_symbols, run_transmitter
 
 NCAR = 8
 
@@ -465,3 +467,49 @@ def test_reset_of_this_die_recovers(release):
     assert first_use_after(res, 4) == 7
     stray = next(n for n, word in enumerate(receiver.words) if word >> 28 == symbol_word(0) >> 28)
     assert res.registers[REG_LINK_DROPS] == stray + receiver.drops
+
+
+# ----------------------------------------------------------------------------
+# Full RX FIFO behind a held start
+# ----------------------------------------------------------------------------
+HELD_NCAR = RX_HELD_WORDS - 2
+
+
+def test_held_words():
+    assert (RX_FIFO_WORDS, RX_HELD_WORDS) == (256, 258)
+    words = with_crc(body(7, 7, HELD_NCAR)) + with_crc(body(8, 8, HELD_NCAR))
+    held = fill_while_held(words)
+    assert len(held) == 1 and held[0].words == words[:RX_HELD_WORDS]
+    assert held[0].full_drops == HELD_NCAR + 2
+
+    shorter = with_crc(body(7, 7, HELD_NCAR - 1)) + with_crc(body(8, 8, HELD_NCAR - 1))
+    held = fill_while_held(shorter)
+    assert [len(s.words) for s in held] == [RX_HELD_WORDS - 1, 1]
+    assert held[-1].full_drops == HELD_NCAR
+
+
+def test_held_symbol_fills_the_fifo_exactly():
+    """A symbol held for the first local start pairs whole, and the words behind it are counted."""
+    words = with_crc(body(5, 1005, HELD_NCAR)) + [carrier_word(1, 2)] * 3
+    held = fill_while_held(words)
+    held[0].after = 0
+    res = run([5, 6, 7], held + [remote(6, HELD_NCAR), remote(7, HELD_NCAR)], ncar=HELD_NCAR)
+    assert res.remote == ["paired"] * 3
+    assert [s.crc_good for s in res.symbols] == [True] * 3
+    assert first_use_after(res, 4) == 7
+    assert res.registers[REG_LINK_DROPS] == 3
+
+
+def test_symbol_lost_to_a_full_fifo():
+    """Start s-1 waits for the master's first local start s, and s is lost: branch B again at s+3."""
+    words = with_crc(body(4, 1004, HELD_NCAR)) + with_crc(body(5, 1005, HELD_NCAR))
+    held = fill_while_held(words)
+    held[0].after = 0
+    remotes = held + [remote(i, HELD_NCAR) for i in (6, 7, 8)]
+    res = run([5, 6, 7, 8], remotes, ncar=HELD_NCAR)
+    assert res.remote == ["discarded", "paired", "paired", "paired"]
+    assert [s.paired is not None for s in res.symbols] == [False, True, True, True]
+    assert first_use_after(res, 4) == 8
+    assert res.registers[REG_LINK_DROPS] == HELD_NCAR + 2
+    assert res.registers[REG_MISSED] == 1
+
diff --git a/tb/icic_tb.sv b/tb/icic_tb.sv
index 0f53b3c..458d51e 100644
--- a/tb/icic_tb.sv
+++ b/tb/icic_tb.sv
@@ -99,6 +99,7 @@ module icic_tb;
   // Bench state
   // --------------------------------------------------------------------------
   string       test_name;
+  string       case_dir;
   real         period_ns;
   logic        started;
   event        sample;
@@ -283,11 +284,14 @@ module icic_tb;
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("cases=%s", case_dir)) begin
+      case_dir = "tests/cases";
+    end
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
       period_ns = 9.259;
     end
-    $readmemh({"tests/cases/", test_name, "_in.hex"}, in_mem);
-    $readmemh({"tests/cases/", test_name, "_out.hex"}, out_mem);
+    $readmemh({case_dir, "/", test_name, "_in.hex"}, in_mem);
+    $readmemh({case_dir, "/", test_name, "_out.hex"}, out_mem);
     in_count  = int'(in_mem[0][31:0]);
     out_count = int'(out_mem[0][31:0]);
     watchdog  = longint'(in_mem[0][55:32]) * 256;
@@ -298,7 +302,7 @@ module icic_tb;
              test_name, in_count, out_count, period_ns, test_mode);
     if ($isunknown({in_mem[0], out_mem[0]}) || in_count < 1 || in_count > ENTRIES
         || out_count < 1 || out_count > ENTRIES) begin
-      $display("no case files for test %s under tests/cases", test_name);
+      $display("no case files for test %s under %s", test_name, case_dir);
       $display("BENCH FAIL");
       $finish;
     end
diff --git a/tb/link_monitor.sv b/tb/link_monitor.sv
index 6299466..b61aa5f 100644
--- a/tb/link_monitor.sv
+++ b/tb/link_monitor.sv
@@ -49,6 +49,7 @@ module link_monitor (
   int          index;
   int          segment;
   string       test_name;
+  string       case_dir;
 
   real         period;
   real         phase;
@@ -115,7 +116,10 @@ module link_monitor (
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
-    $readmemh({"tests/cases/", test_name, "_tx.hex"}, mem);
+    if (!$value$plusargs("cases=%s", case_dir)) begin
+      case_dir = "tests/cases";
+    end
+    $readmemh({case_dir, "/", test_name, "_tx.hex"}, mem);
     count = int'(mem[0][31:0]);
     expected = 0;
     for (int i = 1; i < count; i++) begin
diff --git a/tb/link_partner.sv b/tb/link_partner.sv
index 506529d..9e40a8b 100644
--- a/tb/link_partner.sv
+++ b/tb/link_partner.sv
@@ -54,6 +54,7 @@ module link_partner (
   int          index;
   logic [7:0]  junk;
   string       test_name;
+  string       case_dir;
   int          words_in_reset;
   int          assert_beat;
   int          release_beat;
@@ -164,9 +165,12 @@ module link_partner (
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (!$value$plusargs("cases=%s", case_dir)) begin
+      case_dir = "tests/cases";
+    end
     #1.0;
     lnk_rx_rst_n = 1'b0;
-    $readmemh({"tests/cases/", test_name, "_link.hex"}, mem);
+    $readmemh({case_dir, "/", test_name, "_link.hex"}, mem);
     count = int'(mem[0][31:0]);
     if ($isunknown(mem[0]) || count < 1 || count > ENTRIES) begin
       $display("no partner schedule for test %s", test_name);
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 61c03b3..d28af71 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -15,6 +15,7 @@ ROOT = Path(__file__).resolve().parents[1]
 sys.path.insert(0, str(ROOT))
 
 from model.icic_model import DRAIN, IcicModel, RemoteSymbol, crc16_words  # noqa: E402
+from model.link import fill_while_held  # noqa: E402
 
 COMMAND = "python3 tests/gen_cases.py"
 
@@ -349,6 +350,17 @@ class Case:
     def link_word(self, word, sync=NO_SYNC, delay=0, frame=FRAME_NORMAL):
         self.partner.append((LINK_WORD, sync, delay, frame, word))
 
+    def remote_only(self, number, index, sync, delay=100):
+        """A whole symbol that only the partner forwards, sent once local word sync is taken."""
+        carriers, pilot, polarity = self.broadcast.symbol(number, self.ncar)
+        words = [symbol_word(index)] + carrier_words(self.remote_channel.receive(carriers), pilot, polarity)
+        words.append(crc_word(crc16_words(words)))
+        if not self.clock_started:
+            self.start_clock()
+        for word in words:
+            self.link_word(word, sync, delay)
+        return words
+
     def link_stop(self, sync, delay, trailing=4):
         self.partner.append((LINK_STOP, sync, delay, trailing, 0))
 
@@ -1039,6 +1051,52 @@ def partner_stop():
     return case
 
 
+# A symbol of 256 carriers, with its start and CRC word, fills exactly the 258
+# words that the receiver holds behind a held start.
+HELD_NCAR = 256
+
+
+def receiver_capacity(case):
+    """Remote words sent while a start waits for the first local start after a reset.
+
+    Each part begins with a reset of this die. In the first the held symbol fills the
+    receiver exactly and three stray words behind it are dropped, and the symbol then
+    pairs with its local start. In the second the partner sends symbols s-1 and s
+    while the master waits. The start of s-1 is held until local s discards it, and s
+    is lost to the full FIFO, so branch B is used again at s+3.
+    """
+    ncar = HELD_NCAR
+    case.ncar = ncar
+    case.reset()
+    setup(case, ncar)
+    first = 0x0C00
+    sync = case.words - 1
+    case.symbol(0, first, pace=20, pause=3000, remote={"early": "all"})
+    strays = [carrier_word(-300 * j, 200 * j) for j in range(1, 4)]
+    for word in strays:
+        case.link_word(word, sync, 100)
+    held = fill_while_held(case.sent + strays)
+    held[0].after = 0
+    case.segments[-1].remote[-1:] = held
+    for number in (1, 2):
+        case.symbol(number, first + number, pace=20)
+    case.recoveries.append((len(case.segments) - 1, first, first + 2))
+    reset_reads(case)
+
+    case.reset()
+    setup(case, ncar, first_gap=1)
+    lost = first + 4
+    sent = case.remote_only(3, lost - 1, case.words - 1) + case.remote_only(4, lost, case.words - 1)
+    held = fill_while_held(sent)
+    held[0].after = 0
+    case.segments[-1].remote.extend(held)
+    case.symbol(4, lost, pace=20, pause=6000, remote=None)
+    for number in range(5, 8):
+        case.symbol(number, first + number, pace=20)
+    case.recoveries.append((len(case.segments) - 1, lost, lost + 3))
+    reset_reads(case)
+
+
 def pairing():
     case = Case("pairing", seed=107, ncar=64)
     setup(case, 64)
@@ -1071,6 +1129,9 @@ def pairing():
     for number in range(9, 11):
         case.symbol(number, 0x0600 + number, pace=20)
     closing_reads(case, LINK_READS)
+
+    # Receiver capacity, after a reset so that the part above runs as before
+    receiver_capacity(case)
     return case
 
 
