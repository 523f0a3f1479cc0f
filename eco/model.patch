diff --git a/model/config.py b/model/config.py
index 30e6117..a0d90e0 100644
--- a/model/config.py
+++ b/model/config.py
@@ -7,10 +7,12 @@ from model.tables import K_MAX
 ADDR_CONFIG = 0x004
 ADDR_FRAME = 0x008
 ADDR_EVENTS = 0x01C
+ADDR_DDWEIGHT = 0x024
 
 
 @dataclass(frozen=True)
 class SymbolConfig:
+    dd_min_weight: int = 0
     frame_symbols: int = 0x40
     fcs_enable: int = 0
     dd_enable: int = 0
@@ -20,8 +22,9 @@ class SymbolConfig:
     pattern: int = 0
 
     @classmethod
-    def from_registers(cls, config, frame):
+    def from_registers(cls, config, frame, ddweight=0):
         return cls(
+            dd_min_weight=ddweight & 0xFFFF,
             frame_symbols=frame & 0x1FF,
             fcs_enable=(config >> 8) & 1,
             dd_enable=(config >> 7) & 1,
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 4526787..617be42 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2,6 +2,7 @@
 # Testbench vector generator
 
 import argparse
+import dataclasses
 import math
 import pathlib
 import sys
@@ -124,6 +125,39 @@ def case_short_long():
     return symbols, Channel(noise=0.5), ()
 
 
+def faded_channel():
+    # Notches across the band, so that the weights spread over two decades
+    return Channel(delays=(0.0, 9.0, 31.0), gains_tx1=(0.09, 0.085 - 0.02j, 0.03j),
+                   gains_tx2=(-0.05 + 0.07j, 0.08, -0.04), noise=1.5)
+
+
+def case_dd_threshold():
+    # L_F = 5 without an FCS, so l = 4 and the symbols counted past it are data symbols
+    config = SymbolConfig(dd_min_weight=0x1800, frame_symbols=5, dd_enable=1, constellation=2, pattern=2)
+    symbols = frame(config, "ppddddd", ramp=math.radians(3.0))
+    return symbols, faded_channel(), ()
+
+
+def case_dd_threshold_max():
+    # A third of the weights saturate at 0xFFFF, and only those cells are sliced
+    config = SymbolConfig(dd_min_weight=0xFFFF, frame_symbols=64, dd_enable=1, constellation=0, pattern=0)
+    strong = Channel(delays=(0.0, 11.0), gains_tx1=(0.30, 0.22 - 0.05j), gains_tx2=(-0.15 + 0.2j, 0.18), noise=1.0)
+    symbols = frame(config, "ppdddd", ramp=math.radians(3.0))
+    return symbols, strong, ()
+
+
+def case_dd_threshold_write():
+    # DDWEIGHT written during the pass of l = 2, for l = 4, and again with the start beat of l = 6
+    first = SymbolConfig(dd_min_weight=0x1000, frame_symbols=64, dd_enable=1, constellation=2, pattern=2)
+    symbols = frame(first, "ppddddddd", ramp=math.radians(3.0))
+    for symbol in symbols[4:]:
+        symbol.config = dataclasses.replace(first, dd_min_weight=0x1800)
+    symbols[4].write_lead = 3800
+    for symbol in symbols[6:]:
+        symbol.config = dataclasses.replace(first, dd_min_weight=0x2400)
+    return symbols, faded_channel(), ()
+
+
 TWO_FRAMES = "a frame of L_F = 5 closed by an FCS, then the next frame up to its first data symbol"
 
 CASES = {
@@ -145,10 +179,36 @@ CASES = {
                     "continual-pilot correlation sums stay below 2^15"),
     "short_long": (case_short_long, "PP4 normal, QPSK, a short symbol of 2,301 carriers at l = 2 and a long "
                    "symbol with 40 extra carriers at l = 3"),
+    "dd_threshold": (case_dd_threshold, "PP4 normal, 64-QAM, faded channel, DDWEIGHT 0x1800, which skips 44% of "
+                     "the cells, over five data symbols of a frame of L_F = 5 without an FCS"),
+    "dd_threshold_max": (case_dd_threshold_max, "PP2 normal, QPSK, strong channel, DDWEIGHT 0xFFFF, which slices "
+                         "only the cells whose weight saturates"),
+    "dd_threshold_write": (case_dd_threshold_write, "PP4 normal, 64-QAM, faded channel, DDWEIGHT 0x1000, written "
+                           "to 0x1800 during the pass of l = 2 and to 0x2400 with the start beat of l = 6, with "
+                           "expected_old.hex and symbols_old.txt for the run in which l = 6 keeps 0x1800"),
 }
 
+# Cases whose writes at a start beat (other than the first) race that beat in the testbench
+RACED = {"dd_threshold_write"}
+
+
+def write_expected(path, cells):
+    with open(path, "w") as stream:
+        for data, first, last in cells:
+            stream.write(f"{first << 41 | last << 40 | data:011x}\n")
+        stream.write("f" * 11 + "\n")
+
+
+def write_symbols(path, receiver):
+    with open(path, "w") as stream:
+        stream.write("l type pattern extended pairs last_k cleared phi theta_cp theta_dd\n")
+        for symbol in receiver.symbols:
+            stream.write(f"{symbol.index} {KIND_NAMES[symbol.kind]} {symbol.config.pattern} "
+                         f"{symbol.config.extended} {symbol.pairs} {symbol.last_k} {int(symbol.cleared)} "
+                         f"{symbol.phi:04x} {symbol.theta_cp:04x} {symbol.theta_dd:04x}\n")
+
 
-def write_case(directory, beats, writes, cells, receiver):
+def write_case(directory, beats, writes, cells, receiver, old=None):
     directory.mkdir(parents=True, exist_ok=True)
 
     # Write stimulus, expected cells, register writes and counts
@@ -157,10 +217,7 @@ def write_case(directory, beats, writes, cells, receiver):
             assert 0 <= idle < 256
             stream.write(f"{idle << 28 | user << 24 | data:09x}\n")
         stream.write("f" * 9 + "\n")
-    with open(directory / "expected.hex", "w") as stream:
-        for data, first, last in cells:
-            stream.write(f"{first << 41 | last << 40 | data:011x}\n")
-        stream.write("f" * 11 + "\n")
+    write_expected(directory / "expected.hex", cells)
     with open(directory / "csr.hex", "w") as stream:
         for index, address, data in writes:
             stream.write(f"{index << 44 | address << 32 | data:019x}\n")
@@ -170,12 +227,12 @@ def write_case(directory, beats, writes, cells, receiver):
             stream.write(f"{count:08x}\n")
 
     # Write the per-symbol phase record
-    with open(directory / "symbols.txt", "w") as stream:
-        stream.write("l type pattern extended pairs last_k cleared phi theta_cp theta_dd\n")
-        for symbol in receiver.symbols:
-            stream.write(f"{symbol.index} {KIND_NAMES[symbol.kind]} {symbol.config.pattern} "
-                         f"{symbol.config.extended} {symbol.pairs} {symbol.last_k} {int(symbol.cleared)} "
-                         f"{symbol.phi:04x} {symbol.theta_cp:04x} {symbol.theta_dd:04x}\n")
+    write_symbols(directory / "symbols.txt", receiver)
+
+    # Write the run in which a raced start beat took the old register value
+    if old is not None:
+        write_expected(directory / "expected_old.hex", old[0])
+        write_symbols(directory / "symbols_old.txt", old[1])
 
 
 def pack12(*values):
@@ -211,6 +268,20 @@ def generate(name, multipliers=12, keep_history=False):
     return symbols, beats, writes, cells, receiver
 
 
+def late_writes(beats, writes):
+    # Move each write listed at a start beat, other than the first beat, to the beat after it
+    starts = {n for n, (_, user, _) in enumerate(beats) if user & 1 and n > 0}
+    return [(index + 1 if index in starts else index, address, data) for index, address, data in writes]
+
+
+def generate_old(name, multipliers=12):
+    # Run the case again with each raced write one beat late, as if its start beat took the old value
+    _, beats, writes, _, _ = generate(name, multipliers)
+    receiver = Receiver(multipliers=multipliers)
+    cells = receiver.run([(data, user) for data, user, _ in beats], late_writes(beats, writes))
+    return cells, receiver
+
+
 def main():
     parser = argparse.ArgumentParser(description="Write the testbench vectors into tests/cases.")
     parser.add_argument("cases", nargs="*", help="case names (default: all)")
@@ -225,7 +296,8 @@ def main():
     total_cells = 0
     for name in names:
         _, beats, writes, cells, receiver = generate(name, args.multipliers, keep_history=bool(args.dump))
-        write_case(out / name, beats, writes, cells, receiver)
+        old = generate_old(name, args.multipliers) if name in RACED else None
+        write_case(out / name, beats, writes, cells, receiver, old)
         if args.dump:
             write_dump(pathlib.Path(args.dump) / name, receiver)
         total_beats += len(beats)
@@ -234,14 +306,14 @@ def main():
               f"{len(receiver.symbols)} combined symbols")
     print(f"gen_cases: total {total_beats} beats, {total_cells} cells")
 
-    # Write the folder note
-    if not args.cases and not args.dump:
+    # Write the folder note, which lists every case however few were written
+    if not args.dump:
         with open(out / "README.txt", "w") as stream:
             stream.write("Testbench vectors, generated by model/gen_cases.py from the reference model.\n"
                          "Do not edit them by hand. Run python3 model/gen_cases.py to write them again.\n"
                          "Apart from the workload, P2 symbols are cut to 8 carriers, which the block ignores\n"
                          "but counts as short symbols.\n\n")
-            for name in names:
+            for name in CASES:
                 stream.write(f"{name}: {CASES[name][1]}.\n")
 
 
diff --git a/model/receiver.py b/model/receiver.py
index 279688d..556e033 100644
--- a/model/receiver.py
+++ b/model/receiver.py
@@ -2,7 +2,7 @@
 
 from dataclasses import dataclass, field
 
-from model.config import ADDR_CONFIG, ADDR_EVENTS, ADDR_FRAME, SymbolConfig
+from model.config import ADDR_CONFIG, ADDR_DDWEIGHT, ADDR_EVENTS, ADDR_FRAME, SymbolConfig
 from model.fixed import normalise, rnd, rotate, sat, satu, signed, vector_angle
 from model.tables import DX, DY, PN, continual_pilots, prbs_bit
 
@@ -60,6 +60,7 @@ class Receiver:
         self.keep_history = keep_history
         self.config_register = 0
         self.frame_register = 0x40
+        self.ddweight_register = 0
         self.events = 0
         self.symbols = []
         self.cells = []
@@ -104,6 +105,8 @@ class Receiver:
             self.frame_register = data & 0x1FF
         elif offset == ADDR_EVENTS:
             self.events &= ~(data & 3)
+        elif offset == ADDR_DDWEIGHT:
+            self.ddweight_register = data & 0xFFFF
 
     # Input stream
     def run(self, beats, writes=()):
@@ -143,7 +146,7 @@ class Receiver:
             self.end_symbol(symbol)
         self.current = None
 
-        config = SymbolConfig.from_registers(self.config_register, self.frame_register)
+        config = SymbolConfig.from_registers(self.config_register, self.frame_register, self.ddweight_register)
         if user & 2:
             self.frame_seen = True
             self.symbol_index = 0
@@ -300,7 +303,7 @@ class Receiver:
                                    int(number == 0), int(number == total - 1)))
                 if slicing:
                     step = (w * SLICER_GAIN[config.constellation] + (1 << 15)) >> 16
-                    if step == 0:
+                    if step == 0 or w < config.dd_min_weight:
                         continue
                     d_i = decision(s_i, step, LEVELS[config.constellation])
                     d_q = decision(s_q, step, LEVELS[config.constellation])
diff --git a/model/transmitter.py b/model/transmitter.py
index 451c44e..88d8d7e 100644
--- a/model/transmitter.py
+++ b/model/transmitter.py
@@ -4,7 +4,7 @@ from dataclasses import dataclass, field
 
 import numpy as np
 
-from model.config import ADDR_CONFIG, ADDR_FRAME, SymbolConfig
+from model.config import ADDR_CONFIG, ADDR_DDWEIGHT, ADDR_FRAME, SymbolConfig
 from model.tables import A_CP, A_SP, DX, DY, K_EXT, K_MAX, PN, continual_pilots, prbs_bit
 
 LEVELS = {0: 2, 1: 4, 2: 8, 3: 16}
@@ -166,6 +166,7 @@ def build_stream(symbols, channel, seed, lead_in=()):
     writes = []
     config_register = None
     frame_register = None
+    weight_register = 0
     for symbol in symbols:
         start = len(beats)
         at = 0 if config_register is None else start - symbol.write_lead
@@ -176,5 +177,8 @@ def build_stream(symbols, channel, seed, lead_in=()):
         if symbol.config.frame_symbols != frame_register:
             writes.append((at, ADDR_FRAME, symbol.config.frame_symbols))
             frame_register = symbol.config.frame_symbols
+        if symbol.config.dd_min_weight != weight_register:
+            writes.append((at, ADDR_DDWEIGHT, symbol.config.dd_min_weight))
+            weight_register = symbol.config.dd_min_weight
         beats.extend(symbol_beats(symbol, channel, rng))
     return beats, writes
diff --git a/tests/test_model.py b/tests/test_model.py
index 7df2fda..d0b6c6b 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -12,9 +12,9 @@ ROOT = pathlib.Path(__file__).resolve().parent.parent
 sys.path.insert(0, str(ROOT))
 
 from model import gen_cases, gen_roms, run_model  # noqa: E402
-from model.config import SymbolConfig  # noqa: E402
-from model.fixed import ATAN, rnd, rotate, sat, satu, signed, vector_angle  # noqa: E402
-from model.receiver import SYM_FCS, Receiver, decision, interpolation_weight  # noqa: E402
+from model.config import ADDR_DDWEIGHT, SymbolConfig  # noqa: E402
+from model.fixed import ATAN, normalise, rnd, rotate, sat, satu, signed, vector_angle  # noqa: E402
+from model.receiver import LEVELS, SLICER_GAIN, SYM_FCS, Receiver, decision, interpolation_weight  # noqa: E402
 from model.tables import (DATA_CELLS, DX, DY, FCS_CELLS, K_MAX, PN, PRBS,  # noqa: E402
                           continual_pilots, prbs_bit)
 from model.transmitter import Channel, build_stream  # noqa: E402
@@ -291,8 +291,12 @@ def test_committed_vectors_are_current(tmp_path):
     for name in gen_cases.CASES:
         print(f"vectors: {name}")
         _, beats, writes, cells, receiver = gen_cases.generate(name)
-        gen_cases.write_case(tmp_path / name, beats, writes, cells, receiver)
-        for file in ("stimulus.hex", "expected.hex", "csr.hex", "counts.hex", "symbols.txt"):
+        old = gen_cases.generate_old(name) if name in gen_cases.RACED else None
+        gen_cases.write_case(tmp_path / name, beats, writes, cells, receiver, old)
+        files = ["stimulus.hex", "expected.hex", "csr.hex", "counts.hex", "symbols.txt"]
+        if old:
+            files += ["expected_old.hex", "symbols_old.txt"]
+        for file in files:
             assert filecmp.cmp(tmp_path / name / file, ROOT / "tests" / "cases" / name / file, shallow=False)
 
 
@@ -303,3 +307,95 @@ def test_model_reads_its_own_files():
     cells = Receiver().run(beats, writes)
     expected = run_model.read_items(folder / "expected.hex", 44)
     assert [first << 41 | last << 40 | data for data, first, last in cells] == expected
+
+
+# Decision-directed weight threshold
+def test_threshold_register():
+    receiver = Receiver()
+    assert ADDR_DDWEIGHT == 0x024 and receiver.ddweight_register == 0
+    receiver.write_register(ADDR_DDWEIGHT, 0xFFFF_1234)
+    assert receiver.ddweight_register == 0x1234
+    receiver.write_register(0x400 | ADDR_DDWEIGHT, 0x5678)
+    assert receiver.ddweight_register == 0x1234
+    assert SymbolConfig.from_registers(0, 0x40, 0x1ABCD).dd_min_weight == 0xABCD
+    assert SymbolConfig.from_registers(0, 0x40) == SymbolConfig()
+
+
+@pytest.mark.parametrize("constellation,weight", [(0, 12), (1, 26), (2, 52), (3, 105)])
+def test_threshold_up_to_first_grid_step_acts_like_zero(constellation, weight):
+    print(f"first grid step: constellation {constellation} weight {weight}")
+    assert (weight * SLICER_GAIN[constellation] + (1 << 15)) >> 16 == 1
+    assert ((weight - 1) * SLICER_GAIN[constellation] + (1 << 15)) >> 16 == 0
+
+    # Scale the faded channel down so that the weights straddle every first grid step
+    faded = gen_cases.faded_channel()
+    weak = Channel(delays=faded.delays, gains_tx1=tuple(g / 8 for g in faded.gains_tx1),
+                   gains_tx2=tuple(g / 8 for g in faded.gains_tx2), noise=0.2)
+    results = []
+    for threshold in (0, weight):
+        config = SymbolConfig(dd_min_weight=threshold, dd_enable=1, constellation=constellation, pattern=2)
+        receiver, cells, _, _ = run(gen_cases.frame(config, "ppdddd", ramp=math.radians(3.0)), channel=weak)
+        results.append((cells, [symbol.theta_dd for symbol in receiver.symbols]))
+    weights = [cell[0] >> 24 for cell in results[0][0]]
+    assert any(0 < w < weight for w in weights) and any(w >= weight for w in weights)
+    assert results[1] == results[0]
+
+
+@pytest.mark.parametrize("name", ["dd_threshold", "dd_threshold_max"])
+def test_threshold_skips_light_cells(name):
+    _, beats, writes, cells, receiver = gen_cases.generate(name)
+    config = receiver.symbols[0].config
+    gain = SLICER_GAIN[config.constellation]
+    levels = LEVELS[config.constellation]
+
+    # Slice the output cells again, counting only those at or above the threshold
+    skipped = 0
+    for count, (symbol, values, weights) in enumerate(split(cells, receiver)):
+        assert symbol.config.dd_min_weight == config.dd_min_weight
+        e_re = 0
+        e_im = 0
+        for value, w in zip(values, weights):
+            step = (int(w) * gain + (1 << 15)) >> 16
+            if step == 0 or w < config.dd_min_weight:
+                skipped += 1
+                continue
+            s_i, s_q = int(value.real), int(value.imag)
+            d_i, d_q = decision(s_i, step, levels), decision(s_q, step, levels)
+            e_re = sat(e_re + s_i * d_i + s_q * d_q, 32)
+            e_im = sat(e_im + s_q * d_i - s_i * d_q, 32)
+        expected = vector_angle(*normalise(e_re, e_im)) if count + 1 >= DY[config.pattern] and (e_re or e_im) else 0
+        print(f"{name}: l {symbol.index} theta_dd {symbol.theta_dd:#06x}")
+        assert symbol.theta_dd == expected
+    print(f"{name}: {skipped} of {len(cells)} cells skipped")
+    assert 0.2 < skipped / len(cells) < 0.8
+
+    # The same stream at threshold 0 gives other cells
+    zero = [(index, address, data) for index, address, data in writes if address != ADDR_DDWEIGHT]
+    assert Receiver().run([(data, user) for data, user, _ in beats], zero) != cells
+
+
+def test_threshold_max_slices_saturated_cells_only():
+    _, _, _, cells, receiver = gen_cases.generate("dd_threshold_max")
+    weights = [cell[0] >> 24 for cell in cells]
+    assert 0.1 < weights.count(0xFFFF) / len(weights) < 0.9
+    assert any(0x7FFF <= w < 0xFFFF for w in weights)
+    assert any(symbol.theta_dd for symbol in receiver.symbols)
+
+
+def test_threshold_write_in_mid_pass_and_at_a_start_beat():
+    _, beats, writes, cells, receiver = gen_cases.generate("dd_threshold_write")
+    old_cells, old_receiver = gen_cases.generate_old("dd_threshold_write")
+    starts = [n for n, (_, user, _) in enumerate(beats) if user & 1]
+    raced = [(address, data) for index, address, data in writes if index in starts[1:]]
+    assert raced == [(ADDR_DDWEIGHT, 0x2400)]
+
+    # The mid-pass write takes effect at l = 4, the raced one at l = 6 or l = 7
+    assert [s.config.dd_min_weight for s in receiver.symbols] == [0x1000] * 2 + [0x1800] * 2 + [0x2400] * 3
+    assert [s.config.dd_min_weight for s in old_receiver.symbols] == [0x1000] * 2 + [0x1800] * 3 + [0x2400] * 2
+
+    # The runs part at the angle of l = 6, so DDPHASE after its pass tells them apart
+    assert [s.index for s in receiver.symbols] == list(range(2, 9))
+    split_at = sum(s.cells for s in receiver.symbols[:5])
+    assert cells[:split_at] == old_cells[:split_at]
+    assert len(cells) == len(old_cells) and cells[split_at:] != old_cells[split_at:]
+    assert receiver.symbols[4].theta_dd != old_receiver.symbols[4].theta_dd
