--- a/model/pme_model.py
+++ b/model/pme_model.py
@@ -1,6 +1,7 @@
 # Flathead-PME reference model
 
 import argparse
+import bisect
 import sys
 from collections import deque
 from dataclasses import dataclass
@@ -14,6 +15,7 @@
 MATCH_SLOTS = 11
 CARD, IDENT, GUARD, OPEN_AT_END = 0, 1, 2, 3
 GUARD_COUNT = 31
+LEADING_DIGITS = 6
 PACKET_LIMIT = 9216
 BEAT_BYTES = 16
 MASK_BYTE = 0x2A
@@ -165,10 +167,13 @@
         # Digit history
         self.history = (self.history + [address])[-5:]
 
-        # Counts, Luhn sums and provisional points
+        # Counts, Luhn sums and provisional points. A card's spans start at its
+        # seventh digit, so its first six stay in clear.
         for _, slot in self.active():
             slot.count += 1
             slot.luhn_a, slot.luhn_b = (slot.luhn_b + value) % 10, (slot.luhn_a + double(value)) % 10
+            if slot.kind == CARD and slot.count == LEADING_DIGITS + 1:
+                slot.first = address
             if slot.kind == CARD:
                 accepting = 13 <= slot.count <= patterns.CARD_DIGITS_MAX and slot.luhn_a == 0
             else:
@@ -195,16 +200,19 @@
     def end(self, last):
         active = [s for _, s in self.active()]
         for slot in active:
-            self.spans.append((OPEN_AT_END, slot.first, last))
+            if slot.kind == IDENT or slot.count > LEADING_DIGITS:
+                self.spans.append((OPEN_AT_END, slot.first, last))
         if self.guard:
             self.spans.append((GUARD, self.guard_first, last))
 
         if not active and not self.guard:
             return FlowState(self.state, self.attach)
-        # Compare counts, not first addresses: a restored slot takes the packet's
-        # first byte as its start, which a candidate opening there shares.
-        counts = {s.count for s in active}
-        if self.guard or len(counts) > 1:
+        # Compare first addresses with counts, since a restored slot takes the
+        # packet's first byte as its start, which a candidate opening there
+        # shares. A card's first address has moved to its seventh digit, so a
+        # card past its sixth digit and an identifier that began with it differ.
+        starts = {(s.first, s.count) for s in active}
+        if self.guard or len(starts) > 1:
             return FlowState(self.state, self.attach, 1, GUARD_COUNT, 0, 0)
         slot = active[0]
         return FlowState(self.state, self.attach, 1, slot.count, slot.luhn_a, slot.luhn_b)
@@ -438,6 +446,22 @@
         return len(text) - 1
 
     closing = {id(c): open_until(c) for c in candidates}
+
+    # A card is masked from its seventh digit, which may lie past the text
+    digit_positions = [i for i, b in enumerate(text) if is_digit(b)]
+
+    def masked_from(candidate):
+        if candidate.kind != CARD:
+            return candidate.start
+        seventh = bisect.bisect_left(digit_positions, candidate.start) + LEADING_DIGITS
+        return digit_positions[seventh] if seventh < len(digit_positions) else len(text)
+
+    # The first address and digit count that a lane holds for an open candidate
+    def held_start(candidate, first, last):
+        digits = bisect.bisect_right(digit_positions, last) - bisect.bisect_left(digit_positions, candidate.start)
+        address = masked_from(candidate) if digits > LEADING_DIGITS else candidate.start
+        return max(address, first), digits
+
     masked = []
     offset = 0
     carried, carried_guard = [], False
@@ -456,7 +480,7 @@
             for end, fifth in candidate.readings:
                 confirmed = end + 1 <= last and not is_digit(text[end + 1])
                 if confirmed and closing[id(candidate)] >= end and fifth >= first:
-                    mark(candidate.start, fifth)
+                    mark(masked_from(candidate), fifth)
 
         # Guard carried from the previous packet
         guard_open = False
@@ -472,8 +496,8 @@
         # Candidates open at the packet end
         still_open = [c for c in tracked if closing[id(c)] >= last]
         for candidate in still_open:
-            mark(candidate.start, last)
-        starts = {c.start for c in still_open}
+            mark(masked_from(candidate), last)
+        starts = {held_start(c, first, last) for c in still_open}
         carried_guard = guard_open or len(starts) > 1
         carried = [] if carried_guard else still_open
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -193,7 +193,33 @@
     # A carried card and an identifier opening at the next packet's first byte
     flows.append(["x 4111 1111 ", "0123", "45678 ok"])
     flows.append(["ref 4111 1111 1111", " 1111", " ok"])
-    return flows
+    return flows + leading_split_cases()
+
+
+# Cards whose first six digits stay in clear, cut after every byte, so that
+# digits 1 to 6 or the seventh lie in either packet
+LEADING_CARDS = ["4000 9000 9000 9005", "4222222222222", "3782-822463-10005"]
+
+# A guard carried over a card's first digits, and a card and an identifier
+# open together at a packet end, before and after the card's seventh digit
+LEADING_FLOWS = [
+    ["ref 2234 4000", " 9000 9000 9005 x"],
+    ["ref 41111", "11111111111 x"],
+    ["ref 4111111", "111111111 x"],
+    ["ref 411111", "111", "1111111 x"],
+    ["ref 4111111", "11", "1111111 x"],
+    ["ref 4000 90", "00 9000 9005 ok"],
+    ["ref 4000 9000 9000 9005", " ok"],
+]
+
+
+def leading_split_cases():
+    flows = []
+    for number in LEADING_CARDS:
+        text = "ref " + number + " ok"
+        for cut in range(5, 4 + len(number)):
+            flows.append([text[:cut], text[cut:]])
+    return flows + LEADING_FLOWS
 
 
 def masked_after(tables, saved, payload):
@@ -274,6 +300,10 @@
     "two 4111 1111 1111 1111 5500 0000 0000 0004 ok",
     "ids 123-45-6789 234-56-7890 x",
     "late 4111 1111 1111 1111-",
+    "thirteen 4222 2222 22222 ok",
+    "both 412345678 3456 1110 x",
+    "seven 4000900 090009005 ok",
+    "bad 4000 9000 9000 9006 ok",
 ]
 
 # Five cards and an identifier open at once, the identifier in slot 5. It
@@ -282,13 +312,27 @@
 SIX_OPEN_TEXTS = ["six 4260 2815 6083 2166 231-86-091 3 x", "six 2177 5741 3154 5280 385-28-084 1 x"]
 
 # Dense tables. The cards from the first seven digits of these runs fail Luhn,
-# so digits 8 to 11 are masked only by the card in slot 8, on its Luhn sum.
+# and the card in slot 8 passes, so it masks from the run's 14th digit, which
+# guard masks as well.
 SLOT8_CARD_TEXTS = ["run 524273167232686563551 end", "run 5443732332493516438831 end"]
 
 # Dense tables. An identifier opens in slot 7 after the dash and holds it while
 # identifiers are live, which decides where guard starts.
 SLOT7_IDENT_TEXTS = ["id 701073-504310399315 end", "id 605366-0626116957 end"]
 
+# Fill tables. The eight digits ahead of each 9 open identifiers in slots 0
+# to 7, so the card from the 9 takes slot 8 without guard, and its Luhn sum
+# alone decides its mask. The sixth card fails Luhn.
+SLOT8_FILL_TEXTS = [
+    "ref 724364839756834858134 ok",
+    "ref 728360569712 5655 3566 5360 ok",
+    "ref 225311209273 5313 4374 7866 313 ok",
+    "ref 444248179336283550861130 ok",
+    "ref 082318239722 121801 82854 ok",
+    "ref 014020139337 2754 7736 7624 ok",
+    "ref 378046349682 548218374438649 ok",
+]
+
 
 def separators(tables, rng):
     texts = SEPARATOR_TEXTS + SIX_OPEN_TEXTS + [f"rand {card(rng, valid=rng.random() < 0.7)} "
@@ -299,7 +343,7 @@
     case.phase(stream(packets))
 
 
-def overflow(tables, rng):
+def overflow(tables, fill, rng):
     texts = [
         "digits 12345678901234567890123456789 end",
         "grouped 4111 1111 1111 1111 2222 3333 end",
@@ -319,6 +363,10 @@
     case = Case("overflow", tables)
     case.phase(stream(packets))
 
+    # Cards in slot 8 without guard, on the fill tables
+    packets = [((index * 91 + 5) % 2048, t.encode()) for index, t in enumerate(SLOT8_FILL_TEXTS)]
+    case.phase(stream(packets), fill)
+
 
 def adjacent(tables, rng):
     packets = []
@@ -447,7 +495,7 @@
     os.makedirs(CASES, exist_ok=True)
     images = {}
     for name, pattern_set, variant in (("shipped", "shipped", "main"), ("alt", "shipped", "alt"),
-                                       ("dense", "dense", "main")):
+                                       ("dense", "dense", "main"), ("fill", "fill", "main")):
         compiled = tablec.compile_set(pattern_set, variant)
         path = os.path.join(CASES, f"tables_{name}.hex")
         tablec.write_ring_image(path, tablec.compiled_writes(compiled))
@@ -461,7 +509,7 @@
         ("random_flows", lambda rng: random_flows(shipped, rng)),
         ("split", lambda rng: split(shipped, rng)),
         ("separators", lambda rng: separators(shipped, rng)),
-        ("overflow", lambda rng: overflow(images["dense"], rng)),
+        ("overflow", lambda rng: overflow(images["dense"], images["fill"], rng)),
         ("adjacent", lambda rng: adjacent(shipped, rng)),
         ("malformed", lambda rng: malformed(shipped, rng)),
         ("reload", lambda rng: reload(shipped, images["alt"], rng)),
--- a/model/patterns.py
+++ b/model/patterns.py
@@ -33,12 +33,34 @@
     "luhn": True,
 }
 
+# Identifiers open at every digit and die at a separator, and a card opens
+# at every 9, also inside a run. Eight digits other than 9 hold slots 0 to 7
+# with identifiers, so a 9 that follows them in the run opens a card in slot
+# 8 without guard. No type code marks an identifier as accepting, since one
+# opens at every digit, so no identifier is ever masked.
+FILL_IDENTIFIER = {
+    "kind": "ident",
+    "first_digits": DIGITS,
+    "open_inside_run": True,
+    "forms": ((9,),),
+}
+
+FILL_CARD = {
+    "kind": "card",
+    "first_digits": "9",
+    "open_inside_run": True,
+    "min_group": 4,
+    "lengths": (13, 19),
+    "luhn": True,
+}
+
 # Cards at every digit beside the shipped identifier fill every slot, so the
 # last slots hold both kinds
 PATTERN_SETS = {
     "shipped": (CARD, IDENTIFIER),
     "overflow": (OVERFLOW_CARD,),
     "dense": (OVERFLOW_CARD, IDENTIFIER),
+    "fill": (FILL_CARD, FILL_IDENTIFIER),
 }
 
 CARD_DIGITS_MAX = 19
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -20,6 +20,7 @@
 SHIPPED = Tables.from_compiled(tablec.compile_set("shipped"))
 OVERFLOW = Tables.from_compiled(tablec.compile_set("overflow"))
 DENSE = Tables.from_compiled(tablec.compile_set("dense"))
+FILL = Tables.from_compiled(tablec.compile_set("fill"))
 TESTS = []
 
 
@@ -51,9 +52,9 @@
 @test
 def separator_after_card():
     for text, expected in (
-            ("4111 1111 1111 1111 exp 12/25.", "**** **** **** 1111 exp 12/25."),
-            ("4111-1111-1111-1111-x", "****-****-****-1111-x"),
-            ("4111 1111 1111 1111 123 cvv", "**** **** **** 1111 123 cvv")):
+            ("4111 1111 1111 1111 exp 12/25.", "4111 11** **** 1111 exp 12/25."),
+            ("4111-1111-1111-1111-x", "4111-11**-****-1111-x"),
+            ("4111 1111 1111 1111 123 cvv", "4111 11** **** 1111 123 cvv")):
         got = masked(text)
         expect(got == expected, f"{text!r} gave {got!r}")
 
@@ -61,7 +62,7 @@
 @test
 def failing_long_reading_keeps_passing_one():
     got = masked("4111111111111111 123;")
-    expect(got == "************1111 123;", f"gave {got!r}")
+    expect(got == "411111******1111 123;", f"gave {got!r}")
 
 
 @test
@@ -97,7 +98,7 @@
         check = next(c for c in range(10) if luhn_sum(body + [c]) == 0)
         number = "".join(map(str, body + [check]))
         got = masked(f"n {number} x")
-        expected = f"n {'*' * (length - 4)}{number[-4:]} x"
+        expected = f"n {number[:6]}{'*' * (length - 10)}{number[-4:]} x"
         expect(got == expected, f"length {length}: {got!r}")
         wrong = number[:-1] + str((check + 1) % 10)
         expect(masked(f"n {wrong} x") == f"n {wrong} x", f"length {length} bad Luhn masked")
@@ -107,18 +108,21 @@
 def card_split_at_every_group_boundary():
     text = "ref 4000 9000 9000 9005 ok"
     whole = masked(text)
-    expect(whole == "ref **** **** **** 9005 ok", f"unsplit gave {whole!r}")
+    expect(whole == "ref 4000 90** **** 9005 ok", f"unsplit gave {whole!r}")
     for cut in range(5, 23):
         if text[cut] != " " and text[cut - 1] != " ":
             continue
         parts, block = masked_flow([text[:cut], text[cut:]])
-        expect("".join(parts) == whole, f"cut at {cut}: {parts}")
+
+        # An identifier is still open at the end of the first group and masks it
+        expected = whole if cut > 8 else "ref ****" + whole[8:]
+        expect("".join(parts) == expected, f"cut at {cut}: {parts}")
 
     # Identifiers open at every group of this card, so a cut carries guard
     text = "ref 4111 1111 1111 1111 ok"
     for cut in range(5, 23):
         parts, _ = masked_flow([text[:cut], text[cut:]])
-        leaks = [i for i in digits_in_clear(text, "".join(parts)) if i < 18]
+        leaks = [i for i in digits_in_clear(text, "".join(parts)) if 11 <= i < 18]
         expect(not leaks, f"cut at {cut}: digits {leaks} in clear")
 
 
@@ -155,6 +159,46 @@
 
 
 @test
+def leading_six_digits_in_clear():
+    for text, expected in (
+            ("thirteen 4222222222222 ok", "thirteen 422222***2222 ok"),
+            ("grouped 4222 2222 22222 ok", "grouped 4222 22** *2222 ok"),
+            ("amex 3782-822463-10005 ok", "amex 3782-82****-*0005 ok"),
+            ("both 412345678 3456 1110 x", "both *****5*** **** 1110 x"),
+            ("seven 4000900 090009005 ok", "seven 400090* *****9005 ok"),
+            ("fails 4000 9000 9000 9006 ok", "fails 4000 9000 9000 9006 ok")):
+        got = masked(text)
+        expect(got == expected, f"{text!r} gave {got!r}")
+
+    # A card open at a packet end masks nothing before its seventh digit
+    for parts, expected in (
+            (["ref 4000 90", "00 9000 9005 ok"], ["ref 4000 90", "** **** 9005 ok"]),
+            (["ref 4000 900", "0 9000 9005 ok"], ["ref 4000 90*", "* **** 9005 ok"]),
+            (["ref 4000 9000 9000 9005", " ok"], ["ref 4000 90** **** ****", " ok"]),
+            (["ref 2234 4000", " 9000 9000 9005 x"], ["ref 2234 ****", " **** **** **** x"]),
+            (["ref 40", "00 9000 9000 9005 ok"], ["ref **", "00 90** **** 9005 ok"]),
+            (["ref 41111", "11111111111 x"], ["ref *****", "1******1111 x"]),
+            (["ref 411111", "111", "1111111 x"], ["ref ******", "***", "***1111 x"])):
+        got, _ = masked_flow(parts)
+        expect(got == expected, f"{parts} gave {got}")
+
+    # A card past its sixth digit and an identifier open beside it carry guard
+    for parts in (["ref 4111111", "111111111 x"], ["ref 4111111", "11", "1111111 x"]):
+        _, block = masked_flow(parts[:1])
+        saved = FlowState.unpack(block.flows[0])
+        expect(saved.carry and saved.count == pme_model.GUARD_COUNT, f"{parts[0]!r}: saved {saved}")
+        got, _ = masked_flow(parts)
+        expect(not digits_in_clear(parts[-1], got[-1]), f"{parts} gave {got}")
+
+    # Every cut after the first group and before the last four digits masks as the whole
+    text = "ref 4000 9000 9000 9005 ok"
+    whole = masked(text)
+    for cut in range(9, 20):
+        parts, _ = masked_flow([text[:cut], text[cut:]])
+        expect("".join(parts) == whole, f"cut at {cut}: {parts}")
+
+
+@test
 def overflow_set_guards_every_digit():
     rng = random.Random(3)
     guard_total = 0
@@ -207,16 +251,52 @@
         expect(slots[8] is not None and slots[8].kind == pme_model.CARD and slots[8].count == 1,
                f"{text!r}: slot 8 {slots[8]}")
         spans, _, _ = pme_model.scan_packet(DENSE, FlowState(), text.encode())
-        eighth = text.index(" ") + 8
-        covering = [span for span in spans if span[1] <= eighth <= span[2]]
-        expect(len(covering) == 1 and covering[0][:2] == (pme_model.CARD, eighth),
-               f"{text!r}: digit 8 covered by {covering}")
+        fourteenth = text.index(" ") + 14
+        starting = [span for span in spans if span[1] == fourteenth]
+        expect(starting == [(pme_model.CARD, fourteenth, starting[0][2])] if starting else False,
+               f"{text!r}: spans from digit 14 {starting}")
     for text in gen_cases.SLOT7_IDENT_TEXTS:
         slots = slots_after(DENSE, text, 7)
         expect(slots[7] is not None and slots[7].kind == pme_model.IDENT and slots[7].count == 1,
                f"{text!r}: slot 7 {slots[7]}")
 
 
+def masked_with_moved_sum(tables, text, slot, digit, offset):
+    """Mask of a text whose slot has its Luhn sum moved by offset after the given digit."""
+    context = pme_model.Context(tables, FlowState())
+    seen = 0
+    for address, byte in enumerate(text.encode()):
+        context.byte(address, byte)
+        if chr(byte).isdigit():
+            seen += 1
+            if seen == digit:
+                context.slots[slot].luhn_a = (context.slots[slot].luhn_a + offset) % 10
+    context.end(len(text) - 1)
+    return pme_model.apply_spans(text.encode(), context.spans).decode()
+
+
+@test
+def fill_set_puts_a_card_in_slot_8():
+    for text in gen_cases.SLOT8_FILL_TEXTS:
+        slots = slots_after(FILL, text, 9)
+        kinds = [slot.kind if slot else None for slot in slots]
+        expect(kinds[:9] == [pme_model.IDENT] * 8 + [pme_model.CARD] and slots[8].count == 1,
+               f"{text!r}: slots {kinds}")
+        got, block = masked_flow([text], FILL)
+        expect(block.counters["GUARD"] == 0, f"{text!r} enters guard")
+
+        # No identifier accepts in this set, so the card's own rule gives the whole mask
+        ideal = pme_model.direct_masks((patterns.FILL_CARD,), [text.encode()])[0].decode()
+        expect(got[0] == ideal, f"{text!r} gave {got[0]!r}, the card alone {ideal!r}")
+
+        # A sum moved two digits before the card's end moves its final sum. Every
+        # wrong sum unmasks a passing card, and exactly one masks the failing card.
+        last = sum(c.isdigit() for c in text)
+        changed = [masked_with_moved_sum(FILL, text, 8, last - 2, offset) != got[0] for offset in range(1, 10)]
+        wanted = 9 if "*" in got[0] else 1
+        expect(sum(changed) == wanted, f"{text!r}: {sum(changed)} of 9 wrong sums change the mask")
+
+
 @test
 def dense_set_covers_direct_rules():
     rng = random.Random(13)
@@ -314,7 +394,8 @@
 
 @test
 def compiled_images_pass_and_load():
-    for name, variant in (("shipped", "main"), ("shipped", "alt"), ("overflow", "main"), ("dense", "main")):
+    for name, variant in (("shipped", "main"), ("shipped", "alt"), ("overflow", "main"), ("dense", "main"),
+                          ("fill", "main")):
         compiled = tablec.compile_set(name, variant)
         writes = tablec.compiled_writes(compiled)
         expect(len(writes) == 1795, f"{name}: {len(writes)} writes")
@@ -438,7 +519,7 @@
                 sys.stdout = stdout
                 gen_cases.CASES = kept_folder
         names = sorted(n for n in os.listdir(folder) if n.endswith(".hex"))
-        expect(len(names) == 39, f"{len(names)} files generated")
+        expect(len(names) == 42, f"{len(names)} files generated")
         for name in names:
             with open(os.path.join(folder, name)) as fresh:
                 with open(os.path.join(cases, name)) as kept:
@@ -464,6 +545,10 @@
         for flow, indices in flows.items():
             payloads = [ingress[i][1] for i in indices]
             pattern_set = dense if name.startswith("overflow") else shipped
+
+            # No identifier of the fill set accepts, so its phase is held to the card alone
+            if name.startswith("overflow.p1"):
+                pattern_set = (patterns.FILL_CARD,)
             direct = pme_model.direct_masks(pattern_set, payloads)
             for i, ideal in zip(indices, direct):
                 got = egress[i][1]
@@ -544,7 +629,7 @@
             lengths.append((beat.flow, 0))
         lengths[-1] = (lengths[-1][0], lengths[-1][1] + beat.count)
     expect(lengths == [(4, 44), (5, 9216), (6, 16), (7, 16)], f"{lengths}")
-    expect(egress[0].data.startswith(b"x **** ****"), f"{egress[0].data!r}")
+    expect(egress[0].data.startswith(b"x 4111 11**"), f"{egress[0].data!r}")
 
 
 @test
@@ -555,7 +640,7 @@
     beats += pme_model.packet_beats(1, b"c 4000 9000")
     egress = block.run(beats)
     text = b"".join(b.data[:b.count] for b in egress)
-    expect(text == b"a **** ****b *** **** 9005 x-**-6789 yc **** ****", f"{text!r}")
+    expect(text == b"a 4000 90**b *** **** 9005 x-**-6789 yc 4000 90**", f"{text!r}")
     block.clear_flows()
     egress = block.run(pme_model.packet_beats(1, b" 9000 9005 x"))
     expect(egress[0].data[:12] == b" 9000 9005 x", "flow not cleared")
