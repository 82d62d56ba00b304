diff --git a/model/gen_cases.py b/model/gen_cases.py
index b7b886c..051971b 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -263,7 +263,7 @@ def carried_sum_cases(tables, rng):
 
 
 def split(tables, rng):
-    flows = split_cases(rng) + carried_sum_cases(tables, rng)
+    flows = split_cases(rng) + carried_sum_cases(tables, rng) + TWELVE_DIGIT_CASES["twelve_split"]
     numbers = [(index * 37 + 1) % 2048 for index in range(len(flows))]
     packets = []
     for round_index in range(max(len(f) for f in flows)):
@@ -334,10 +334,46 @@ SLOT8_FILL_TEXTS = [
 ]
 
 
+# Cards of 12 digits, each case a list of flows and each flow a list of
+# packets. Every case holds a valid 12-digit card, so that it fails where
+# only 13 to 19 digits make a card: a 12-digit reading that fails Luhn and
+# an 11-digit run that passes it are each paired with one. The longer
+# readings in twelve_inside fail Luhn, so the 12-digit one decides.
+TWELVE_DIGIT_CASES = {
+    "twelve_alone": [["card 411111111117 ok"], ["pay 601100000004;"]],
+    "twelve_grouped": [["Card 4000 9000 9004 exp 12/25."], ["Card 4000-9000-9004-exp"],
+                       ["Card 411111 111117 ok"], ["Card 5200 00000007."]],
+    "twelve_split": [["ref 4000 90", "00 9004 ok"], ["ref 4000 900", "0 9004 ok"],
+                     ["ref 411111", "111117 ok"]],
+    "twelve_luhn": [["bad 400090009005 ok"], ["bad 4000 9000 9005 ok"], ["good 400090009004 ok"]],
+    "twelve_inside": [["run 4000 9000 9004 1234 ok"], ["run 411111111117 1234567 ok"],
+                      ["run 4111 1111 1117 1111 111 ok"]],
+    "twelve_eleven": [["short 40009000908 ok"], ["short 4000 9000 908 ok"], ["good 5200 0000 0007 ok"]],
+    "twelve_ident": [["both 412345678 012 x"], ["both 412345678-012 ok"]],
+}
+
+# Cases of one packet a flow go into the separators run, the carried one into the split run
+TWELVE_DIGIT_SEPARATORS = ("twelve_alone", "twelve_grouped", "twelve_luhn", "twelve_inside",
+                           "twelve_eleven", "twelve_ident")
+
+
+def twelve_digit(tables):
+    """Each 12-digit case on its own, for runs of a single case."""
+    for name, flows in TWELVE_DIGIT_CASES.items():
+        numbers = [(index * 37 + 1) % 2048 for index in range(len(flows))]
+        packets = []
+        for round_index in range(max(len(f) for f in flows)):
+            packets += [(n, f[round_index].encode()) for n, f in zip(numbers, flows)
+                        if round_index < len(f)]
+        case = Case(name, tables)
+        case.phase(stream(packets))
+
+
 def separators(tables, rng):
     texts = SEPARATOR_TEXTS + SIX_OPEN_TEXTS + [f"rand {card(rng, valid=rng.random() < 0.7)} "
                                f"{rng.choice(['x', ' 12/25', '-', ' 123 x'])}"
                                for _ in range(16)]
+    texts += [flow[0] for name in TWELVE_DIGIT_SEPARATORS for flow in TWELVE_DIGIT_CASES[name]]
     packets = [((index * 73 + 2) % 2048, t.encode()) for index, t in enumerate(texts)]
     case = Case("separators", tables)
     case.phase(stream(packets))
@@ -541,6 +577,7 @@ def main():
         ("ring_reset", lambda rng: ring_reset(shipped, rng)),
         ("short_reset", lambda rng: short_reset(shipped, rng)),
         ("buffer_empty", lambda rng: buffer_empty(shipped, rng)),
+        ("twelve_digit", lambda rng: twelve_digit(shipped)),
     ]
     for seed, (name, generate) in enumerate(steps):
         print(f"generating {name}")
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index 723059f..1a6a088 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -139,8 +139,8 @@ in each phase. ``GUARD`` counts guard entries over all lanes.
    * - ``split``
      - p0
      - shipped
-     - 355 / 355
-     - 3,540
+     - 361 / 361
+     - 3,601
      -
      - R1. Cards split before and after every separator, two open
        candidates with different starts in both orders, identifiers split,
@@ -155,13 +155,14 @@ in each phase. ``GUARD`` counts guard entries over all lanes.
        (``4000 9000 9000 9005``, a 13-digit and a 15-digit card) cut after
        each of their bytes but the last, a guard carried over a card's
        first digits, and a card and an identifier open together at a
-       packet end, before and after the card's seventh digit. 138 flows of
-       2 or 3 packets, sent in rounds.
+       packet end, before and after the card's seventh digit. Then the
+       flows of ``twelve_split``. 141 flows of 2 or 3 packets, sent in
+       rounds.
    * - ``separators``
      - p0
      - shipped
-     - 100 / 100
-     - 1,272
+     - 134 / 134
+     - 1,650
      -
      - R3. A space, a dash, a security code and the packet end after a
        valid card, a failing 19-digit reading after a passing 16-digit
@@ -170,7 +171,8 @@ in each phase. ``GUARD`` counts guard entries over all lanes.
        identifier in slot 5 that counts nine digits where no identifier
        accepts, and leave unmasked. A grouped 13-digit card, a first group
        of seven digits, an identifier inside a card's first group and a
-       card that fails Luhn check the leading digits.
+       card that fails Luhn check the leading digits. Then the packets of
+       the 12-digit cases below, all but ``twelve_split``.
    * - ``overflow``
      - p0
      - dense
@@ -294,11 +296,85 @@ in each phase. ``GUARD`` counts guard entries over all lanes.
      -
      - 40 one-beat packets without digits, over the sixteen workload flows,
        which the bench releases one at a time around ``STATUS`` reads.
+   * - ``twelve_alone``
+     - p0
+     - shipped
+     - 4 / 4
+     - 37
+     -
+     - Two valid 12-digit cards without groups, one in each packet, whose
+       seventh and eighth digits are masked.
+   * - ``twelve_grouped``
+     - p0
+     - shipped
+     - 8 / 8
+     - 93
+     -
+     - Valid 12-digit cards in groups of 4-4-4 with spaces and with
+       dashes, 6-6 and 4-8, ended by a word, a dash and a full stop.
+   * - ``twelve_split``
+     - p0
+     - shipped
+     - 6 / 6
+     - 61
+     -
+     - Three flows of two packets, each a valid 12-digit card carried with
+       six or seven digits, so that its seventh or eighth digit is masked
+       in the second packet from the carried count and Luhn sum.
+   * - ``twelve_luhn``
+     - p0
+     - shipped
+     - 6 / 6
+     - 60
+     -
+     - A 12-digit reading that fails Luhn, plain and in groups, which
+       leaves unchanged, and a valid 12-digit card beside it in the same
+       case.
+   * - ``twelve_inside``
+     - p0
+     - shipped
+     - 6 / 6
+     - 83
+     -
+     - Valid 12-digit readings followed by more groups, whose readings of
+       16 and 19 digits fail Luhn, so that the 12-digit reading decides
+       the mask.
+   * - ``twelve_eleven``
+     - p0
+     - shipped
+     - 6 / 6
+     - 64
+     -
+     - An 11-digit run that passes Luhn, plain and in groups, which is
+       never a card, and a valid 12-digit card beside it in the same case.
+   * - ``twelve_ident``
+     - p0
+     - shipped
+     - 4 / 4
+     - 41
+     -
+     - A valid 12-digit card whose first group of nine digits is an
+       identifier, ended by a space and by a dash, so that both masks
+       apply.
 
 Counters not listed stay at their phase's packet count (``PKT_IN`` and
 ``PKT_OUT``) or zero. In ``malformed`` the beats of the cut packet past
 9,216 bytes are dropped without a ``BEAT_DROP`` count.
 
+Twelve-digit cards
+------------------
+
+The ``twelve_*`` cases hold cards of 12 digits, which release 1.2 masks
+and release 1.1 leaves in clear. Every case holds at least one valid
+12-digit card, so that each one fails on a lane that accepts only 13 to 19
+digits. In ``twelve_luhn`` and ``twelve_eleven`` that card stands beside
+the reading that must stay unchanged, because a reading that no release
+masks cannot fail on its own. Each case is its own set of vectors, so one
+case can be run alone (``+test=separators +case=twelve_alone``, or
+``+test=split`` for ``twelve_split``), and the same packets are also part
+of the ``separators`` and ``split`` runs, so the number of runs is
+unchanged.
+
 ECO test inputs
 ---------------
 
diff --git a/tests/test_model.py b/tests/test_model.py
index 172f171..b07773c 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -94,7 +94,7 @@ def luhn_sum(digits):
 @test
 def luhn_both_parities():
     rng = random.Random(7)
-    for length in range(13, 20):
+    for length in range(12, 20):
         body = [rng.randint(2, 6)] + [rng.randint(0, 9) for _ in range(length - 2)]
         check = next(c for c in range(10) if luhn_sum(body + [c]) == 0)
         number = "".join(map(str, body + [check]))
@@ -104,6 +104,62 @@ def luhn_both_parities():
         wrong = number[:-1] + str((check + 1) % 10)
         expect(masked(f"n {wrong} x") == f"n {wrong} x", f"length {length} bad Luhn masked")
 
+    # Check that a Luhn-valid run of 11 digits is never a card
+    for _ in range(20):
+        body = [rng.randint(2, 6)] + [rng.randint(0, 9) for _ in range(9)]
+        check = next(c for c in range(10) if luhn_sum(body + [c]) == 0)
+        number = "".join(map(str, body + [check]))
+        for text in (f"n {number} x", f"n {number[:4]} {number[4:8]} {number[8:]} x"):
+            expect(masked(text) == text, f"11 digits {text!r} masked as {masked(text)!r}")
+
+
+# Expected egress of every flow of the 12-digit cases, packet by packet
+TWELVE_DIGIT_MASKS = {
+    "twelve_alone": [["card 411111**1117 ok"], ["pay 601100**0004;"]],
+    "twelve_grouped": [["Card 4000 90** 9004 exp 12/25."], ["Card 4000-90**-9004-exp"],
+                       ["Card 411111 **1117 ok"], ["Card 5200 00**0007."]],
+    "twelve_split": [["ref 4000 90", "** 9004 ok"], ["ref 4000 90*", "* 9004 ok"],
+                     ["ref ******", "**1117 ok"]],
+    "twelve_luhn": [["bad 400090009005 ok"], ["bad 4000 9000 9005 ok"], ["good 400090**9004 ok"]],
+    "twelve_inside": [["run 4000 90** 9004 1234 ok"], ["run 411111**1117 1234567 ok"],
+                      ["run 4111 11** 1117 1111 111 ok"]],
+    "twelve_eleven": [["short 40009000908 ok"], ["short 4000 9000 908 ok"], ["good 5200 00** 0007 ok"]],
+    "twelve_ident": [["both *****5**8 012 x"], ["both *****5**8-012 ok"]],
+}
+
+
+@test
+def twelve_digit_cards():
+    expect(sorted(TWELVE_DIGIT_MASKS) == sorted(gen_cases.TWELVE_DIGIT_CASES), "case names differ")
+    release_card = dict(patterns.CARD, lengths=(13, patterns.CARD_DIGITS_MAX))
+    for name, flows in gen_cases.TWELVE_DIGIT_CASES.items():
+        differs = False
+        for parts, expected in zip(flows, TWELVE_DIGIT_MASKS[name]):
+            got, _ = masked_flow(parts)
+            expect(got == expected, f"{name}: {parts} gave {got}")
+
+            # Mask again under the rule of 13 to 19 digits, which must differ somewhere in the case
+            release = pme_model.direct_masks((release_card, patterns.IDENTIFIER), [p.encode() for p in parts])
+            differs |= [r.decode() for r in release] != got
+        expect(differs, f"{name} masks alike with 13 to 19 digits")
+
+    # Check that every reading past 12 digits in twelve_inside fails Luhn
+    for (text,) in gen_cases.TWELVE_DIGIT_CASES["twelve_inside"]:
+        readings = []
+        for group in re.finditer(r"\d+", text):
+            digits = re.sub(r"\D", "", text[:group.end()])
+            if len(digits) >= 12:
+                readings.append(digits)
+        expect(len(readings) >= 2 and len(readings[0]) == 12, f"{text!r}: readings {readings}")
+        expect(luhn_sum([int(d) for d in readings[0]]) == 0, f"{text!r}: 12-digit reading fails Luhn")
+        failing = [r for r in readings[1:] if luhn_sum([int(d) for d in r]) == 0]
+        expect(not failing, f"{text!r}: longer readings {failing} pass Luhn")
+
+    # Check that the split card is carried with six and seven digits
+    for parts, count in zip(gen_cases.TWELVE_DIGIT_CASES["twelve_split"], (6, 7, 6)):
+        _, saved, _ = pme_model.scan_packet(SHIPPED, FlowState(), parts[0].encode())
+        expect(saved.carry and saved.count == count, f"{parts[0]!r}: saved {saved}")
+
 
 @test
 def card_split_at_every_group_boundary():
@@ -520,7 +576,7 @@ def vectors_are_current():
                 sys.stdout = stdout
                 gen_cases.CASES = kept_folder
         names = sorted(n for n in os.listdir(folder) if n.endswith(".hex"))
-        expect(len(names) == 42, f"{len(names)} files generated")
+        expect(len(names) == 56, f"{len(names)} files generated")
         for name in names:
             with open(os.path.join(folder, name)) as fresh:
                 with open(os.path.join(cases, name)) as kept:
