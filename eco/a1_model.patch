diff -ruN -x __pycache__ -x .pytest_cache -x cases -x design.json pristine/model/test_wimble_model.py edit/model/test_wimble_model.py
--- pristine/model/test_wimble_model.py	2026-12-20 22:39:55.434640034 +0000
+++ edit/model/test_wimble_model.py	2026-12-20 22:45:15.280587141 +0000
@@ -7,8 +7,8 @@
 import pytest
 
 from wimble_model import (
-    BPSK, CONFIGURATION, DATA, LTS, PILOTS, QAM16, QAM64, QPSK, RECIPROCAL, RESERVED,
-    SOFT_BEAT, STATUS_BEAT, THRESHOLD, TRAINING, WINDOW_WEIGHT,
+    A0, A1, BPSK, CONFIGURATION, DATA, LTS, PILOT_FAILURE_BIT, PILOTS, POWER_FLOOR, QAM16, QAM64, QPSK, RECIPROCAL,
+    RESERVED, SOFT_BEAT, STATUS_BEAT, THRESHOLD, TRAINING, WINDOW_WEIGHT,
     Beat, Model, Output, asr, bitlen, clamp, combine, decision_word, decode_decision, demap,
     mantissa, old_value, pack_samples, raw_estimate, rnd, soft_values, unpack_samples,
     validate, write_exponent_for,
@@ -294,3 +294,159 @@
             if outputs:
                 assert beat.kind in (DATA, CONFIGURATION) and beat.channel < 7
     assert count > 1000
+
+
+# respin A1
+
+FLOOR_GAINS = (600, 600j, -600, -600j)
+
+
+def notched_symbol(channel, kind, notch, scale, rng):
+    """BPSK symbol on FLOOR_GAINS, with each subcarrier of notch at its own gains times scale."""
+    beats = []
+    for k in range(52):
+        level = LTS[k] if kind == TRAINING else rng.choice((-1, 1))
+        gains = [gain * scale for gain in notch[k]] if k in notch else FLOOR_GAINS
+        beats.append(Beat(kind, channel, k, received(gains, level, 0, BPSK)))
+    return beats
+
+
+def floor_channel(respin, notch):
+    """A model trained on the notched channel, and the old estimate power that each subcarrier then has."""
+    model = Model(respin)
+    for beat in notched_symbol(2, TRAINING, notch, 1, random.Random(5)):
+        model.step(beat)
+    powers = [combine([(0, 0)] * 4, [model.estimate[2][a][k] for a in range(4)], model.read_exponent[2])[2]
+              for k in range(52)]
+    return model, powers
+
+
+def test_power_floor_keeps_old_estimate():
+    # gains of 1 LSB around 20 and 4 LSB around 40, along each antenna's gain
+    notch = {k: [gain / 600 for gain in FLOOR_GAINS] for k in range(18, 23)}
+    notch.update({k: [gain / 150 for gain in FLOOR_GAINS] for k in range(38, 43)})
+    results = {}
+    for respin in (A0, A1):
+        model, powers = floor_channel(respin, notch)
+        assert (powers[20], powers[40]) == (64, POWER_FLOOR)
+        assert min(powers[19], powers[21]) > 100 * POWER_FLOOR
+        old = [model.estimate[2][a][20] for a in range(4)]
+        accepts = []
+        for beat in notched_symbol(2, DATA, notch, 2, random.Random(6)):
+            model.step(beat)
+            assert model.last_validation
+            accepts.append(model.last_accept)
+        results[respin] = accepts, old, [model.estimate[2][a][20] for a in range(4)]
+
+    # the read and write exponents are both 4, so the kept estimate is the old one
+    accepts, old, new = results[A1]
+    assert [k for k in range(52) if not accepts[k]] == [20]
+    assert new == old
+    accepts, old, new = results[A0]
+    assert all(accepts)
+    assert new != old
+
+
+def test_power_floor_spares_training():
+    # an untouched estimate memory holds zeros, far under the floor
+    model = Model(A1)
+    for beat in training_symbol(3, GAINS):
+        model.step(beat)
+        assert model.last_accept
+    assert model.trained[3] and model.estimate[3][0][0] == (9600, 12800)
+
+
+def turned_symbols(channel, pilot, rng):
+    """A clean QPSK symbol, then two with the pilot turned by 60 degrees one way and then the other."""
+    for degrees in (0, 60, -60):
+        beats, _ = data_symbol(channel, GAINS, QPSK, rng)
+        turn = cmath.exp(1j * math.radians(degrees))
+        beats[pilot] = Beat(DATA, channel, pilot, received([gain * turn for gain in GAINS], 1, 0, BPSK))
+        yield from beats
+
+
+def pilot_channel(respin=A1):
+    model = Model(respin)
+    for beat in training_symbol(1, GAINS):
+        model.step(beat)
+    model.step(configuration(1, QPSK, 16))
+    return model
+
+
+def fail_pilot(model, pilot, seed):
+    """Sends turned_symbols on channel 1; returns the edges of the pilot's failed validations."""
+    failed = []
+    for beat in turned_symbols(1, pilot, random.Random(seed)):
+        model.step(beat)
+        if model.last_validation is False:
+            assert beat.subcarrier == pilot
+            failed.append(model.edge)
+    return failed
+
+
+def pilot_bit(model, edge=None, clear=False):
+    word = model.step(configuration(1, QPSK, 16, clear), edge)[0].soft
+    return word >> PILOT_FAILURE_BIT & 1
+
+
+def test_pilot_failure_is_sticky_until_clear():
+    model = pilot_channel()
+    assert pilot_bit(model, clear=True) == 0
+    assert len(fail_pilot(model, 19, 8)) == 1
+    assert [pilot_bit(model, model.edge + 20, clear) for clear in (False, False, True, False)] == [1, 1, 1, 0]
+
+
+def test_pilot_failure_against_the_clearing_word():
+    # distance from the failing beat to the configuration beat, then the bit in its word and in the next
+    for distance, shown, after in ((11, 1, 0), (10, 0, 1), (9, 0, 1), (6, 0, 1)):
+        model = pilot_channel()
+        failed, = fail_pilot(model, 46, 9)
+        assert model.edge == failed + 5
+        assert pilot_bit(model, failed + distance, clear=True) == shown
+        assert pilot_bit(model, failed + 40) == after
+
+
+def test_pilot_failure_not_set_by_floor_untrained_or_a0():
+    # a pilot under the power floor that passes validation
+    notch = {k: [gain / 600 for gain in FLOOR_GAINS] for k in range(17, 22)}
+    model, powers = floor_channel(A1, notch)
+    assert powers[19] < POWER_FLOOR
+    for beat in notched_symbol(2, DATA, notch, 2, random.Random(10)):
+        model.step(beat)
+        if beat.subcarrier == 19:
+            assert model.last_validation and not model.last_accept
+    assert model.step(configuration(2))[0].soft >> PILOT_FAILURE_BIT & 1 == 0
+
+    # the failing pilot on a channel that an orphan has untrained
+    model = pilot_channel()
+    model.step(Beat(DATA, 1, 7, 0))
+    assert fail_pilot(model, 19, 8)
+    assert pilot_bit(model, model.edge + 20) == 0
+
+    model = pilot_channel(A0)
+    assert fail_pilot(model, 19, 8)
+    assert pilot_bit(model, model.edge + 20) == 0
+
+
+def test_reset_clears_pilot_failure_and_drops_sets_in_flight():
+    model = pilot_channel()
+    fail_pilot(model, 19, 8)
+    model.reset()
+    assert pilot_bit(model) == 0
+
+    # the set of pilot 46 would come 13 edges after the last beat
+    model = pilot_channel()
+    fail_pilot(model, 46, 9)
+    model.reset()
+    for beat in training_symbol(1, GAINS):
+        model.step(beat)
+    assert pilot_bit(model, model.edge + 30) == 0
+
+
+def test_edges_must_rise():
+    model = Model(A1)
+    model.step(configuration(0), 10)
+    with pytest.raises(ValueError):
+        model.step(configuration(0), 10)
+    with pytest.raises(ValueError):
+        Model("A2")
diff -ruN -x __pycache__ -x .pytest_cache -x cases -x design.json pristine/model/wimble_model.py edit/model/wimble_model.py
--- pristine/model/wimble_model.py	2026-12-20 22:39:55.434783720 +0000
+++ edit/model/wimble_model.py	2026-12-20 22:44:37.777688789 +0000
@@ -39,6 +39,14 @@
 VALIDATION_EXPONENTS = (2, 2, 2, 2)
 DEFAULT_SHIFT = 18
 
+# respins
+A0, A1 = "A0", "A1"
+POWER_FLOOR = 1024
+PILOT_FAILURE_BIT = 9
+# rising edges after acceptance at which A1 forms a status word and loads the accept register
+STATUS_STAGE = 8
+ACCEPT_STAGE = 18
+
 
 @dataclass
 class Beat:
@@ -216,7 +224,20 @@
 
 
 class Model:
-    def __init__(self):
+    """Beat-level model of one respin.
+
+    Beats enter in acceptance order, each with the rising edge that accepted it.
+    A0 needs no edges. A1's pilot-failure bit is set and sampled at fixed stages
+    after acceptance, so it follows the edges, and a beat given without one is
+    taken to follow its predecessor at the next edge.
+    """
+
+    def __init__(self, respin=A0):
+        if respin not in (A0, A1):
+            raise ValueError(f"unknown respin {respin}")
+        self.respin = respin
+        self.power_floor = POWER_FLOOR
+        self.edge = 0
         # memories, not touched by reset
         self.estimate = [[[(0, 0)] * 64 for _ in range(ANTENNAS)] for _ in range(8)]
         self.samples = [[[((0, 0),) * ANTENNAS] * 64 for _ in range(8)] for _ in range(2)]
@@ -235,11 +256,25 @@
         self.bank = [0] * 8
         self.symbol = None
         self.last_accept = None
+        self.last_validation = None
+        self.last_power = None
         self.last_decision = None
-
-    def step(self, beat):
+        self.last_pilot_failure = False
+        # the sticky pilot-failure bit, and the edges of the sets still in the pipeline
+        self.pilot_failure = False
+        self.pilot_sets = []
+
+    def step(self, beat, edge=None):
+        if edge is None:
+            edge = self.edge + 1
+        if edge <= self.edge:
+            raise ValueError(f"beat accepted at edge {edge}, not after edge {self.edge}")
+        self.edge = edge
         self.last_accept = None
+        self.last_validation = None
+        self.last_power = None
         self.last_decision = None
+        self.last_pilot_failure = False
         kind, channel, subcarrier = beat.kind, beat.channel, beat.subcarrier
 
         symbol = self.symbol
@@ -316,8 +351,22 @@
             self.order_error = broke
             self.malformed = False
         word = status_flags | self.modulation[channel] << 10 | self.soft_shift[channel] << 12
+        if self.respin == A1:
+            word |= self.sample_pilot_failure(beat.data >> 7 & 1) << PILOT_FAILURE_BIT
         return Output(STATUS_BEAT, channel, 0, word)
 
+    def sample_pilot_failure(self, clear):
+        """The bit as the status word sees it, at the status stage of the configuration beat."""
+        edge = self.edge + STATUS_STAGE
+        if any(s < edge for s in self.pilot_sets):
+            self.pilot_failure = True
+        # a set at the sampling edge itself comes after the clear
+        self.pilot_sets = [s for s in self.pilot_sets if s >= edge]
+        seen = self.pilot_failure
+        if clear:
+            self.pilot_failure = False
+        return seen
+
     # data and training beats
 
     def symbol_beat(self, beat):
@@ -348,6 +397,15 @@
             outputs.append(Output(SOFT_BEAT, channel, k, soft))
             validation, smoothing = raw_estimate(samples, li, lq, modulation)
             accepted = validate(validation, previous_samples, previous_word)
+            self.last_validation = accepted
+            self.last_power = power
+            if self.respin == A1:
+                # Only a trained channel's pilots count. An untrained beat reads no old
+                # estimate, so its decision and its validation are not defined.
+                if not accepted and k in PILOTS and self.trained[channel]:
+                    self.pilot_sets.append(self.edge + ACCEPT_STAGE)
+                    self.last_pilot_failure = True
+                accepted = accepted and power >= self.power_floor
 
         self.decisions[bank][channel][k] = decision_word(modulation, li, lq)
         self.last_decision = (modulation, li, lq)
diff -ruN -x __pycache__ -x .pytest_cache -x cases -x design.json pristine/tests/gen_cases.py edit/tests/gen_cases.py
--- pristine/tests/gen_cases.py	2026-12-20 22:39:55.440550451 +0000
+++ edit/tests/gen_cases.py	2026-12-20 22:49:07.448008836 +0000
@@ -5,6 +5,8 @@
 import bisect
 import cmath
 import filecmp
+import functools
+import json
 import math
 import random
 import sys
@@ -17,8 +19,9 @@
 sys.path.insert(0, str(ROOT / "model"))
 
 from wimble_model import (  # noqa: E402
-    THRESHOLD, VALIDATION_EXPONENTS, Beat, Model, combine, decode_decision, demap, pack_samples, raw_estimate,
-    validate,
+    A0, A1, ACCEPT_STAGE, PILOT_FAILURE_BIT, POWER_FLOOR, STATUS_BEAT, STATUS_STAGE, THRESHOLD,
+    VALIDATION_EXPONENTS, Beat, Model, combine, decode_decision, demap, mantissa, old_value, pack_samples,
+    raw_estimate, validate,
 )
 
 DATA, TRAINING, CONFIG, RESERVED = 0, 1, 2, 3
@@ -47,6 +50,7 @@
 STIM_DEPTH = 16384
 EXPECT_DEPTH = 16384
 FIRST_LINE = "// Generated by tests/gen_cases.py, do not edit.\n"
+RESPIN_FOLDERS = {A0: ".", A1: "a1"}
 
 
 class CaseError(Exception):
@@ -297,17 +301,28 @@
 
 
 class Run:
-    """Beats of one testbench run, passed through the model as they are added."""
+    """Beats of one testbench run, passed through the model as they are added.
 
-    def __init__(self, name, seed, header=0):
+    Each beat is given the rising edge that accepts it when fft_ready stays high,
+    which is exact on a bench without decoder stalls and a lower bound elsewhere.
+    """
+
+    def __init__(self, name, seed, header=0, respin=A0):
         self.name = name
         self.rng = random.Random(seed)
-        self.model = Model()
+        self.respin = respin
+        self.model = Model(respin)
+        self.edge = 0
         self.stim = [(OP_HEADER, 0, 0, 0, 0, 0, 0, header)]
         self.expect = []
         self.modulation = [BPSK] * 8
         self.shift = [DEFAULT_SHIFT] * 8
 
+        # pilot-failure sets and status words in beat order, with their edges
+        self.pilot_events = []
+        self.failures = []
+        self.floor_rejects = []
+
         # coverage, for the run's own checks and the report
         self.write_exponents = defaultdict(set)
         self.read_exponents = Counter()
@@ -329,11 +344,20 @@
     def beat(self, kind, channel, subcarrier, data, gap=0, stall=0, flags=0):
         index = len(self.stim)
         self.stim.append((OP_BEAT, flags, gap, stall, kind, channel, subcarrier, data))
+        self.edge += 1 + gap
         model = self.model
         exponents = tuple(model.read_exponent[channel])
-        outputs = model.step(Beat(kind, channel, subcarrier, data))
+        outputs = model.step(Beat(kind, channel, subcarrier, data), self.edge)
         for out in outputs:
             self.expect.append((EXPECT_OUTPUT, index, out.kind, out.channel, out.subcarrier, out.soft))
+            if out.kind == STATUS_BEAT:
+                self.pilot_events.append((PILOT_WORD, self.edge + STATUS_STAGE, len(self.expect) - 1,
+                                          bool(data >> 7 & 1)))
+        if model.last_pilot_failure:
+            self.pilot_events.append((PILOT_SET, self.edge + ACCEPT_STAGE, None, False))
+            self.failures.append((self.edge, channel, subcarrier))
+        if model.last_validation and not model.last_accept and model.trained[channel]:
+            self.floor_rejects.append((channel, subcarrier))
 
         # exponents that a data beat of a trained channel reads, and those that a data symbol writes
         if kind == DATA and outputs and model.trained[channel]:
@@ -347,6 +371,8 @@
     def reset(self, cycles=3, gap=0):
         self.stim.append((OP_RESET, 0, gap, 0, 0, 0, 0, cycles))
         self.expect.append((EXPECT_RESET, len(self.stim) - 1, 0, 0, 0, 0))
+        self.edge += gap + cycles
+        self.pilot_events.append((PILOT_RESET, self.edge, None, False))
         self.model.reset()
         self.modulation = [BPSK] * 8
         self.shift = [DEFAULT_SHIFT] * 8
@@ -366,7 +392,7 @@
         self.check(out is None, "configuration beat of channel 7 gave an output")
         return None
 
-    def status(self, channel, expect_trained=None, order=None, malformed=None, clear=False, gap=0):
+    def status(self, channel, expect_trained=None, order=None, malformed=None, clear=False, gap=0, pilot=None):
         """Status word of a configuration beat that keeps the channel's settings."""
         word = self.configure(channel, self.modulation[channel], self.shift[channel], clear=clear, gap=gap)
         if expect_trained is not None:
@@ -376,7 +402,11 @@
             self.check(word >> 7 & 1 == order, f"order error bit {word >> 7 & 1}, expected {order}")
         if malformed is not None:
             self.check(word >> 8 & 1 == malformed, f"malformed bit {word >> 8 & 1}, expected {malformed}")
-        self.check(word >> 17 == 0 and word >> 9 & 1 == 0, f"reserved status bits set in {word:#x}")
+        if pilot is not None:
+            self.check(word >> PILOT_FAILURE_BIT & 1 == pilot,
+                       f"pilot-failure bit {word >> PILOT_FAILURE_BIT & 1}, expected {pilot}")
+        reserved = word >> 17 or (self.respin == A0 and word >> PILOT_FAILURE_BIT & 1)
+        self.check(not reserved, f"reserved status bits set in {word:#x}")
         return word
 
     # whole symbols
@@ -546,22 +576,107 @@
 
     # output files
 
-    def write(self, folder):
-        stim = self.stim + [(OP_END, 0, 0, 0, 0, 0, 0, 0)]
-        expect = self.expect + [(EXPECT_END, len(stim) - 1, 0, 0, 0, 0)]
-        self.check(len(stim) <= STIM_DEPTH, f"{len(stim)} stimulus records, more than {STIM_DEPTH}")
+    def stretched(self):
+        """Whether the bench may accept beats later than back to back: decoder stalls or a seeded decoder."""
+        return self.name in seeded_runs() or any(record[3] for record in self.stim)
+
+    def check_pilot_words(self):
+        """Each status word's pilot-failure bit must follow from the stimulus alone, as the model has it."""
+        for index, value in pilot_word_values(self.pilot_events, self.stretched()).items():
+            beat, word = self.expect[index][1], self.expect[index][5]
+            self.check(value is not None, f"status word of beat {beat}: the bench's back-pressure decides "
+                       "whether a pilot failure shows in it")
+            self.check(word >> PILOT_FAILURE_BIT & 1 == value,
+                       f"status word of beat {beat}: the model and the timing rule disagree on the pilot bit")
+
+    def write(self, folder, first_line=FIRST_LINE, stim=True):
+        self.check_pilot_words()
+        records = self.stim + [(OP_END, 0, 0, 0, 0, 0, 0, 0)]
+        expect = self.expect + [(EXPECT_END, len(records) - 1, 0, 0, 0, 0)]
+        self.check(len(records) <= STIM_DEPTH, f"{len(records)} stimulus records, more than {STIM_DEPTH}")
         self.check(len(expect) <= EXPECT_DEPTH, f"{len(expect)} expected records, more than {EXPECT_DEPTH}")
-        with open(folder / f"{self.name}.stim.hex", "w") as f:
-            f.write(FIRST_LINE)
-            for op, flags, gap, stall, kind, channel, subcarrier, data in stim:
-                self.check(gap < 4096 and stall < 256, "gap or stall out of range")
-                f.write(f"{op:x}_{flags:x}_{gap:03x}_{stall:02x}_{kind:x}_{channel:x}_{subcarrier:02x}_{data:024x}\n")
+        if stim:
+            with open(folder / f"{self.name}.stim.hex", "w") as f:
+                f.write(first_line)
+                for op, flags, gap, stall, kind, channel, subcarrier, data in records:
+                    self.check(gap < 4096 and stall < 256, "gap or stall out of range")
+                    f.write(f"{op:x}_{flags:x}_{gap:03x}_{stall:02x}_{kind:x}_{channel:x}_{subcarrier:02x}_"
+                            f"{data:024x}\n")
         with open(folder / f"{self.name}.expect.hex", "w") as f:
-            f.write(FIRST_LINE)
+            f.write(first_line)
             for op, index, kind, channel, subcarrier, soft in expect:
                 f.write(f"{op:x}_{index:05x}_{kind:x}_{channel:x}_{subcarrier:02x}_{soft:08x}\n")
 
 
+# the pilot-failure bit against acceptance edges
+
+PILOT_SET, PILOT_WORD, PILOT_RESET = 0, 1, 2
+
+
+def pilot_word_values(events, stretched):
+    """The pilot-failure bit of each status word by expected index: 0, 1, or None where timing decides.
+
+    A failure first shows in one word and then in every word up to the first
+    clearing word from there on. With exact edges that first word is the first
+    whose sampling edge comes after the set. Back-pressure only spreads beats
+    apart, so on a stretched bench it may be any word from the first one behind
+    the failing beat up to that one. Reset drops the failures in flight.
+    We judge each failure alone, which marks a word undecided a little more often
+    than needed. The model keeps the bit as a register instead, so this is a
+    second derivation of the same rule.
+    """
+    values = {}
+    segments = [[]]
+    for event in events:
+        if event[0] == PILOT_RESET:
+            segments.append([])
+        else:
+            segments[-1].append(event)
+
+    for segment in segments:
+        words = []
+        failures = []
+        for kind, edge, index, clear in segment:
+            if kind == PILOT_SET:
+                failures.append((len(words), edge))
+            else:
+                words.append((edge, index, clear))
+        shown = [set() for _ in words]
+        for after, edge in failures:
+            first = next((w for w in range(after, len(words)) if edge < words[w][0]), None)
+            if not stretched:
+                choices = [first]
+            elif first is None:
+                choices = list(range(after, len(words))) + [None]
+            else:
+                choices = list(range(after, first + 1))
+            for w in range(after, len(words)):
+                outcomes = set()
+                for choice in choices:
+                    outcomes.add(choice is not None and choice <= w
+                                 and not any(words[v][2] for v in range(choice, w)))
+                shown[w].add(frozenset(outcomes))
+        for w, (_, index, _) in enumerate(words):
+            if any(outcomes == {True} for outcomes in shown[w]):
+                values[index] = 1
+            elif all(outcomes == {False} for outcomes in shown[w]):
+                values[index] = 0
+            else:
+                values[index] = None
+    return values
+
+
+@functools.cache
+def seeded_runs():
+    """Runs that the bench list in design.json plays with a seeded decoder."""
+    runs = set()
+    for plusargs in json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]:
+        words = dict(word.lstrip("+").partition("=")[::2] for word in plusargs.split())
+        if "seed" in words:
+            runs.add(words["test"])
+    return runs
+
+
 def train_all(run, links, modulations):
     """Settings and a training symbol for every channel."""
     for channel in range(CHANNELS):
@@ -1310,11 +1425,378 @@
 }
 
 
-def generate(folder, names, verbose):
+# A1 runs
+
+# Notches of the power_floor run: by centre, the old estimate power Q that training leaves
+# there and, per antenna, the sums of the notch samples over the centre's window, along
+# the antenna's gain and across it.
+FLOOR_NOTCHES = {
+    12: (64, ((5, 0), (5, 0), (5, 0), (5, 0))),
+    22: (1023, ((6, 2), (5, 0), (26, 2), (29, 4))),
+    32: (1008, ((2, 0), (15, 0), (25, 0), (27, 0))),
+    40: (1024, ((20, 0), (20, 0), (20, 0), (20, 0))),
+}
+FLOOR_GAIN = 600
+FLOOR_DIRECTIONS = ((1, 0), (0, 1), (-1, 0), (0, -1))
+
+
+def notch_gains():
+    """Per subcarrier and antenna, the gain inside the notches, as integers along and across the antenna's gain."""
+    gains = {}
+    for centre, (_, sums) in FLOOR_NOTCHES.items():
+        for position, k in enumerate(range(centre - 2, centre + 3)):
+            gains[k] = [(along // 5 + (position < along % 5), across // 5 + (position < across % 5))
+                        for along, across in sums]
+    return gains
+
+
+def floor_samples(k, level, notch_scale):
+    """Samples of a BPSK level on the power_floor channel; notch_scale 0 lifts the notches."""
+    gains = notch_gains()
+    samples = []
+    for a, (ui, uq) in enumerate(FLOOR_DIRECTIONS):
+        if k in gains and notch_scale:
+            along, across = (notch_scale * v for v in gains[k][a])
+        else:
+            along, across = FLOOR_GAIN, 0
+        samples.append((level * (along * ui - across * uq), level * (along * uq + across * ui)))
+    return pack_samples(samples)
+
+
+def old_power(model, channel, k):
+    mantissas = [model.estimate[channel][a][k] for a in range(ANTENNAS)]
+    return combine([(0, 0)] * ANTENNAS, mantissas, model.read_exponent[channel])[2]
+
+
+def power_floor():
+    """Notch centres whose old estimate power lies below the A1 floor keep their estimates; their neighbours update."""
+    run = Run("power_floor", 21, respin=A1)
+    model = run.model
+    channel = 3
+
+    def send(kind, notch_scale):
+        """One symbol; returns the validation, accept and old estimate power of each beat."""
+        seen = {}
+        for k in range(SUBCARRIERS):
+            level = LTS[k] if kind == TRAINING else run.rng.choice((-1, 1))
+            run.beat(kind, channel, k, floor_samples(k, level, notch_scale))
+            seen[k] = (model.last_validation, model.last_accept, model.last_power)
+        return seen
+
+    run.configure(channel, BPSK, 1)
+    send(TRAINING, 1)
+    for centre, (power, _) in FLOOR_NOTCHES.items():
+        run.check(old_power(model, channel, centre) == power,
+                  f"training left power {old_power(model, channel, centre)} at {centre}, not {power}")
+
+    # the notch rises by 6 dB, so accepted centres would move
+    before = [[model.estimate[channel][a][k] for k in range(SUBCARRIERS)] for a in range(ANTENNAS)]
+    read = list(model.read_exponent[channel])
+    seen = send(DATA, 2)
+    written = model.read_exponent[channel]
+    for centre, (power, _) in FLOOR_NOTCHES.items():
+        validation, accept, measured = seen[centre]
+        run.check(validation and measured == power and accept == (power >= POWER_FLOOR),
+                  f"centre {centre}: validation {validation}, power {measured}, accept {accept}")
+        for k in (centre - 1, centre + 1):
+            run.check(seen[k][1] and seen[k][2] >= POWER_FLOOR, f"neighbour {k} of {centre} was not accepted")
+        for a in range(ANTENNAS):
+            kept = tuple(mantissa(old_value(m, read[a]), written[a]) for m in before[a][centre])
+            run.check((model.estimate[channel][a][centre] == kept) == (power < POWER_FLOOR),
+                      f"centre {centre} antenna {a}: estimate {model.estimate[channel][a][centre]}, old {kept}")
+            run.check(model.estimate[channel][a][centre + 1] != before[a][centre + 1],
+                      f"neighbour {centre + 1} antenna {a} kept its estimate")
+    # the pilot at 32 falls to the floor alone, which leaves the pilot-failure bit clear
+    run.status(channel, pilot=0, clear=True)
+
+    # the notch at two shifts, so that both the deep and the shallow centres show in the soft values
+    for shift in (1, 5):
+        run.configure(channel, BPSK, shift)
+        send(DATA, 2)
+
+    # Lifting the notch does not free the centres, because the floor judges the old estimate.
+    run.configure(channel, BPSK, 17)
+    seen = send(DATA, 0)
+    for centre, (power, _) in FLOOR_NOTCHES.items():
+        run.check(seen[centre][1] == (power >= POWER_FLOOR),
+                  f"centre {centre} after the lift: accept {seen[centre][1]}")
+    send(DATA, 0)
+
+    # training frees them
+    run.configure(channel, BPSK, 9)
+    send(TRAINING, 0)
+    seen = send(DATA, 0)
+    run.check(all(seen[k][1] for k in range(SUBCARRIERS)), "subcarriers rejected after training")
+    run.status(channel, pilot=0)
+
+    # every centre under the floor changes soft values that A0 gives
+    differ = Counter(new[4] for old, new in contrast(run) if new[2] == 0)
+    for centre, (power, _) in FLOOR_NOTCHES.items():
+        if power < POWER_FLOOR:
+            run.check(differ[centre], f"centre {centre} gives the same soft values in A0")
+    for floor in (POWER_FLOOR - 1, POWER_FLOOR + 1):
+        run.check(contrast(run, floor), f"a power floor of {floor} gives the same outputs")
+    run.check(not run.failures, f"pilot failures {run.failures}")
+    run.notes.append(f"{len(run.floor_rejects)} beats rejected by the power floor, soft values that differ "
+                     f"from A0 by subcarrier: {dict(sorted(differ.items()))}")
+    return run
+
+
+PILOT_TURN = 60
+
+
+def pilot_failure(run, link, channel, pilot, subcarriers=None):
+    """Three symbols that fail one pilot's validation once; returns the failing beat's edge.
+
+    A pilot turned by PILOT_TURN degrees one way and then the other way keeps its
+    decisions, but the second turn puts the validation sum on the far side of the
+    stored level.
+    """
+    before = len(run.failures)
+    run.symbol(link, channel)
+    run.symbol(link, channel, fades={pilot: cmath.exp(1j * math.radians(PILOT_TURN))})
+    run.check(len(run.failures) == before, f"pilot {pilot} of channel {channel} failed ahead of its turn")
+    run.symbol(link, channel, fades={pilot: cmath.exp(-1j * math.radians(PILOT_TURN))}, subcarriers=subcarriers)
+    run.check([(c, k) for _, c, k in run.failures[before:]] == [(channel, pilot)],
+              f"failures {run.failures[before:]} where only pilot {pilot} of channel {channel} should fail")
+    return run.failures[-1][0]
+
+
+def pilot_word(run, channel, failed, distance, pilot, clear=True, order=None):
+    """Status word whose configuration beat follows the failing beat at the given distance in edges."""
+    gap = distance - (run.edge + 1 - failed)
+    run.check(gap >= 0, f"distance {distance} is too short")
+    run.status(channel, clear=clear, gap=gap, pilot=pilot, order=order)
+    run.check(run.edge - failed == distance, f"configuration beat {run.edge - failed} edges behind the failure")
+
+
+def pilot_contrast(run):
+    """The run must differ from A0 in the pilot-failure bit of status words and nowhere else."""
+    run.check(not run.floor_rejects, f"beats {run.floor_rejects} rejected by the power floor")
+    changed = contrast(run)
+    run.check(changed and all(old[2] == STATUS_BEAT and old[5] ^ new[5] == 1 << PILOT_FAILURE_BIT
+                              for old, new in changed), "the run differs from A0 otherwise than in the pilot bit")
+    run.notes.append(f"{len(run.failures)} pilot failures, {len(changed)} status words that differ from A0")
+    return run
+
+
+def pilot_setup(name, seed):
+    run = Run(name, seed, respin=A1)
+    setup = ((QPSK, -3), (QAM64, -2), (QAM16, -5), (QPSK, -4))
+    links = [Link(run.rng, level, snr_db=34, doppler=0.01) for _, level in setup]
+    for channel, (modulation, _) in enumerate(setup):
+        run.configure(channel, modulation, shift_for(links[channel], modulation))
+        run.symbol(links[channel], channel, TRAINING)
+    return run, links
+
+
+def traffic(run, links, channels=(0, 1, 2, 3)):
+    for channel in channels:
+        run.symbol(links[channel], channel)
+
+
+def pilot_flag():
+    """The pilot-failure bit stays clear on clean traffic, is set by a failing pilot and cleared by the clear bit."""
+    run, links = pilot_setup("pilot_flag", 22)
+
+    # clean QPSK, 64-QAM and 16-QAM traffic
+    for _ in range(4):
+        traffic(run, links)
+        run.status(0, pilot=0, clear=True)
+    run.check(not run.failures, f"pilot failures {run.failures} on clean traffic")
+
+    # sticky until a clear
+    pilot_failure(run, links[1], 1, 19)
+    traffic(run, links, (0, 2))
+    run.status(2, pilot=1)
+    run.status(3, pilot=1)
+    traffic(run, links, (3,))
+    run.status(1, pilot=1, clear=True)
+    run.status(1, pilot=0)
+
+    # two pilots of one symbol, then a word without clear and one with
+    before = len(run.failures)
+    run.symbol(links[0], 0)
+    run.symbol(links[0], 0, fades={k: cmath.exp(1j * math.radians(PILOT_TURN)) for k in (5, 32)})
+    run.symbol(links[0], 0, fades={k: cmath.exp(-1j * math.radians(PILOT_TURN)) for k in (5, 32)})
+    run.check(sorted(k for _, _, k in run.failures[before:]) == [5, 32], "pilots 5 and 32 did not both fail")
+    run.status(0, pilot=1)
+    run.status(0, pilot=1, clear=True)
+    run.status(0, pilot=0, clear=True)
+
+    # reset clears the bit, and a set still in flight is lost with its beat
+    pilot_failure(run, links[2], 2, 46)
+    traffic(run, links, (3,))
+    run.status(3, pilot=1)
+    pilot_failure(run, links[3], 3, 46)
+    run.reset(cycles=1)
+    run.status(3, expect_trained=0, pilot=0)
+    for channel in range(4):
+        run.symbol(links[channel], channel, TRAINING)
+    traffic(run, links)
+    run.status(0, pilot=0, clear=True)
+    return pilot_contrast(run)
+
+
+def pilot_late():
+    """A pilot failure set after the clearing word is formed stays for the next word."""
+    run, links = pilot_setup("pilot_late", 23)
+    traffic(run, links)
+
+    # pilot 46 of the last symbol, 6 to 9 edges ahead of the clearing configuration beat
+    for distance, channel in ((6, 0), (7, 1), (8, 2), (9, 3)):
+        failed = pilot_failure(run, links[channel], channel, 46)
+        pilot_word(run, channel, failed, distance, pilot=0)
+        traffic(run, links, ((channel + 1) % 4,))
+        run.status(channel, pilot=1, clear=True)
+        run.status(channel, pilot=0)
+
+    # a configuration beat right behind the failing pilot breaks its symbol, and both sets win
+    run.status(0, order=0, clear=True)
+    failed = pilot_failure(run, links[1], 1, 46, subcarriers=range(47))
+    pilot_word(run, 2, failed, 1, pilot=0, order=0)
+    traffic(run, links, (0, 2))
+    run.status(2, pilot=1, order=1, clear=True)
+    run.status(2, pilot=0, order=0)
+    run.symbol(links[1], 1, TRAINING)
+    traffic(run, links)
+    run.status(1, expect_trained=0xF, pilot=0, order=0)
+    return pilot_contrast(run)
+
+
+def pilot_set_wins():
+    """A pilot failure set in the very cycle of a clear survives it; one cycle earlier it is in the word."""
+    run, links = pilot_setup("pilot_set_wins", 24)
+    traffic(run, links)
+
+    # the set at the sampling edge: not in the word, and still set after it
+    failed = pilot_failure(run, links[2], 2, 46)
+    pilot_word(run, 2, failed, 10, pilot=0)
+    run.status(2, pilot=1, clear=True)
+    run.status(2, pilot=0)
+
+    # one edge earlier: in the word, and cleared with it
+    failed = pilot_failure(run, links[1], 1, 46)
+    pilot_word(run, 1, failed, 11, pilot=1)
+    run.status(1, pilot=0)
+
+    # an earlier failure in the word, and a new set at the sampling edge that wins over the clear
+    pilot_failure(run, links[0], 0, 19)
+    traffic(run, links, (3,))
+    failed = pilot_failure(run, links[3], 3, 46)
+    pilot_word(run, 3, failed, 10, pilot=1)
+    run.status(3, pilot=1, clear=True)
+    run.status(3, pilot=0)
+
+    # one edge earlier both failures are in the word, and the clear takes both
+    pilot_failure(run, links[0], 0, 19)
+    traffic(run, links, (3,))
+    failed = pilot_failure(run, links[2], 2, 46)
+    pilot_word(run, 2, failed, 11, pilot=1)
+    run.status(2, pilot=0)
+
+    # without the clear the set at the sampling edge shows in the next word
+    failed = pilot_failure(run, links[1], 1, 46)
+    pilot_word(run, 1, failed, 10, pilot=0, clear=False)
+    run.status(1, pilot=1, clear=True)
+    run.status(1, pilot=0)
+    return pilot_contrast(run)
+
+
+A1_RUNS = {
+    "power_floor": power_floor,
+    "pilot_flag": pilot_flag,
+    "pilot_late": pilot_late,
+    "pilot_set_wins": pilot_set_wins,
+}
+
+
+# the A0 runs' stimulus under another respin
+
+def read_records(path):
+    records = []
+    for line in path.read_text().splitlines():
+        if line.strip() and not line.startswith("//"):
+            records.append(tuple(int(field, 16) for field in line.split("_")))
+    return records
+
+
+def replay(name, respin, source=ROOT / "tests" / "cases"):
+    """The committed stimulus of an A0 run, sent through the model of the given respin.
+
+    Through the A0 model it must give the committed expectations again, which
+    shows that the replay feeds the model as the run did.
+    """
+    records = read_records(source / f"{name}.stim.hex")
+    require(records and records[0][0] == OP_HEADER, f"{name}: the stimulus has no header")
+    run = Run(name, 0, header=records[0][7], respin=respin)
+    for op, flags, gap, stall, kind, channel, subcarrier, data in records[1:]:
+        if op == OP_END:
+            break
+        if op == OP_BEAT:
+            run.beat(kind, channel, subcarrier, data, gap=gap, stall=stall, flags=flags)
+        else:
+            run.check(op == OP_RESET, f"stimulus record with op {op}")
+            run.reset(cycles=data, gap=gap)
+    run.check(run.stim + [(OP_END, 0, 0, 0, 0, 0, 0, 0)] == records, "the replay did not rebuild the stimulus")
+
+    expect = read_records(source / f"{name}.expect.hex")
+    if respin == A0:
+        run.check(run.expect + [(EXPECT_END, len(records) - 1, 0, 0, 0, 0)] == expect,
+                  "the replay through the A0 model differs from the committed expectations")
+        return run
+    baseline = [record for record in expect if record[0] == EXPECT_OUTPUT]
+    outputs = [record for record in run.expect if record[0] == EXPECT_OUTPUT]
+    run.check(len(outputs) == len(baseline), "the respin changed the number of outputs")
+    changed = sum(1 for new, old in zip(outputs, baseline) if new[:5] == old[:5] and new[5] != old[5])
+    soft = sum(1 for new, old in zip(outputs, baseline) if new[2] == 0 and new[5] != old[5])
+    run.notes.append(f"{changed} of {len(outputs)} outputs differ from A0 ({soft} soft-value beats), "
+                     f"{len(run.floor_rejects)} beats rejected by the power floor, {len(run.failures)} pilot failures")
+    return run
+
+
+def contrast(run, power_floor=None):
+    """Outputs of the run's stimulus that the A0 model, or A1 with another power floor, gives otherwise."""
+    baseline = Run(run.name, 0, respin=A0 if power_floor is None else A1)
+    if power_floor is not None:
+        baseline.model.power_floor = power_floor
+    for op, flags, gap, stall, kind, channel, subcarrier, data in run.stim[1:]:
+        if op == OP_BEAT:
+            baseline.beat(kind, channel, subcarrier, data, gap=gap, stall=stall, flags=flags)
+        else:
+            baseline.reset(cycles=data, gap=gap)
+    return [(old, new) for old, new in zip(baseline.expect, run.expect) if old != new]
+
+
+A1_LINE = "// Generated by tests/gen_cases.py --respin A1, do not edit.\n"
+
+
+def build(respin, name):
+    """The run, the first line of its files and whether it writes a stimulus."""
+    if respin == A0:
+        return RUNS[name](), FIRST_LINE, True
+    if name in A1_RUNS:
+        return A1_RUNS[name](), A1_LINE, True
+    line = f"// Generated by tests/gen_cases.py --respin A1 from tests/cases/{name}.stim.hex, do not edit.\n"
+    replay(name, A0)
+    return replay(name, A1), line, False
+
+
+def run_names(respin):
+    return list(RUNS) if respin == A0 else list(A1_RUNS) + list(RUNS)
+
+
+def written(respin, name):
+    if respin == A1 and name not in A1_RUNS:
+        return (".expect.hex",)
+    return (".stim.hex", ".expect.hex")
+
+
+def generate(folder, names, verbose, respin=A0):
     folder.mkdir(parents=True, exist_ok=True)
     for name in names:
-        run = RUNS[name]()
-        run.write(folder)
+        run, first_line, stim = build(respin, name)
+        run.write(folder, first_line, stim)
         if verbose:
             outputs = sum(1 for e in run.expect if e[0] == EXPECT_OUTPUT)
             print(f"{name}: {len(run.stim) - 1} records, {outputs} outputs")
@@ -1324,24 +1806,27 @@
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
-    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
+    parser.add_argument("--respin", choices=(A0, A1), default=A0,
+                        help="A1 builds its own runs and the A0 runs' expectations into tests/cases/a1")
+    parser.add_argument("--out", type=Path, help="folder of the case files, tests/cases or tests/cases/a1 by default")
     parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
     parser.add_argument("runs", nargs="*", help="runs to build, all by default")
     args = parser.parse_args()
-    names = args.runs or list(RUNS)
-    unknown = [name for name in names if name not in RUNS]
+    out = args.out or ROOT / "tests" / "cases" / RESPIN_FOLDERS[args.respin]
+    names = args.runs or run_names(args.respin)
+    unknown = [name for name in names if name not in run_names(args.respin)]
     if unknown:
         parser.error("unknown run " + " ".join(unknown))
 
     try:
         if not args.check:
-            generate(args.out, names, verbose=True)
+            generate(out, names, verbose=True, respin=args.respin)
             return 0
         with tempfile.TemporaryDirectory() as scratch:
-            generate(Path(scratch), names, verbose=False)
-            stale = [f"{name}{suffix}" for name in names for suffix in (".stim.hex", ".expect.hex")
-                     if not (args.out / f"{name}{suffix}").exists()
-                     or not filecmp.cmp(Path(scratch) / f"{name}{suffix}", args.out / f"{name}{suffix}", shallow=False)]
+            generate(Path(scratch), names, verbose=False, respin=args.respin)
+            stale = [f"{name}{suffix}" for name in names for suffix in written(args.respin, name)
+                     if not (out / f"{name}{suffix}").exists()
+                     or not filecmp.cmp(Path(scratch) / f"{name}{suffix}", out / f"{name}{suffix}", shallow=False)]
         if stale:
             print("out of date: " + " ".join(stale))
             return 1
