--- a/model/case_files.py
+++ b/model/case_files.py
@@ -207,3 +207,41 @@
         if index != last_index[tag]:
             errors.append("beat %d: tlast of tag %d is not its last beat" % (index, tag))
     return errors
+
+
+def split_tag_runs(observed):
+    """Cut an egress dump into the sub-fields of each tag. From release 1.2.1
+    the sub-fields of one tag leave one after the other, so a tag's beats up
+    to its tlast beat are one sub-field and the next beat starts another."""
+    runs = {}
+    current = {}
+    for beat in observed:
+        tag = beat[1] & 0x3
+        current.setdefault(tag, []).append(beat)
+        if beat[0]:
+            runs.setdefault(tag, []).append(current.pop(tag))
+    for tag, beats in current.items():
+        runs.setdefault(tag, []).append(beats)
+    return runs
+
+
+def compare_egress_sequence(expected_list, observed):
+    """Compare a dump that holds several sub-fields, given in the order in
+    which they opened. Each tag's runs of split_tag_runs are compared in turn
+    with that tag's expected sub-fields, so two sub-fields with one tag that
+    interleave give errors."""
+    wanted = {}
+    for expected in expected_list:
+        if expected:
+            wanted.setdefault(expected[0][1] & 0x3, []).append(expected)
+    runs = split_tag_runs(observed)
+    errors = []
+    for tag in sorted(set(wanted) | set(runs)):
+        want = wanted.get(tag, [])
+        got = runs.get(tag, [])
+        if len(got) != len(want):
+            errors.append("tag %d: %d sub-fields in the dump, %d expected" % (tag, len(got), len(want)))
+        for number, (expected, beats) in enumerate(zip(want, got)):
+            errors.extend("tag %d, sub-field %d: %s" % (tag, number, line)
+                          for line in compare_egress(expected, beats))
+    return errors
--- a/model/ed_model.py
+++ b/model/ed_model.py
@@ -326,12 +326,16 @@
         if (case.width, case.height, case.tables, case.mirror) != \
                 (first.width, first.height, first.tables, first.mirror):
             raise ValueError("%s and %s need one configuration" % (first.name, case.name))
-        if case.tag == first.tag:
-            raise ValueError("%s and %s share tag %d" % (first.name, case.name, case.tag))
     beats = [ingress_beats(case.samples, case.width, case.height, case.tag, case.color)
              for case in cases]
     sequence = [config_beat(first.width, first.height, first.tables, first.mirror)]
-    sequence.extend(interleave(*beats) if len(beats) == 2 else beats[0])
+
+    # Two cases with one tag go one after the other, since the second can
+    # open only once the first has closed.
+    if len(cases) == 2 and cases[0].tag == cases[1].tag:
+        sequence.extend(beats[0] + beats[1])
+    else:
+        sequence.extend(interleave(*beats) if len(beats) == 2 else beats[0])
     name = " + ".join(case.name for case in cases)
     case_files.write_hex(arguments.out, "stream.hex", name, "ed_model.py stream",
                          case_files.format_stream(sequence))
@@ -339,15 +343,18 @@
 
 
 def command_compare(arguments):
-    expected = case_files.read_egress(arguments.expected)
+    expected = [case_files.read_egress(path) for path in arguments.expected]
     observed = case_files.read_egress(arguments.observed)
-    errors = case_files.compare_egress(expected, observed)
+    if len(expected) == 1:
+        errors = case_files.compare_egress(expected[0], observed)
+    else:
+        errors = case_files.compare_egress_sequence(expected, observed)
     for line in errors[:arguments.limit]:
         print(line)
     if errors:
-        print("FAIL %d differences in %d expected segments" % (len(errors), len(expected)))
+        print("FAIL %d differences in %d expected segments" % (len(errors), sum(map(len, expected))))
         return 1
-    print("PASS %d segments" % len(expected))
+    print("PASS %d segments" % sum(map(len, expected)))
     return 0
 
 
@@ -386,7 +393,7 @@
     stream.set_defaults(run=command_stream)
 
     compare = commands.add_parser("compare", help="compare an observed egress dump with the model")
-    compare.add_argument("expected")
+    compare.add_argument("expected", nargs="+", help="egress.hex of each sub-field, in the order they opened")
     compare.add_argument("observed")
     compare.add_argument("--limit", type=int, default=20)
     compare.set_defaults(run=command_compare)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -443,6 +443,28 @@
     assert case_files.compare_egress(expected, broken)
 
 
+def test_same_tag_in_sequence():
+    expected = []
+    for seed in (5, 6):
+        levels = m.encode_levels(m.random_samples(64, 16, random.Random(seed)), 64, 16)
+        expected.append([(b.tlast, b.tuser, b.tdata) for b in m.egress_beats(levels, list(range(16)), 2, 1)])
+    other = [(b.tlast, b.tuser, b.tdata) for b in
+             m.egress_beats(m.encode_levels(m.random_samples(64, 16, random.Random(7)), 64, 16),
+                            list(range(16)), 3, 0)]
+    runs = case_files.split_tag_runs(expected[0] + expected[1])
+    assert [len(run) for run in runs[2]] == [32, 32]
+
+    # in sequence, also with another tag in between
+    assert case_files.compare_egress_sequence(expected, expected[0] + expected[1]) == []
+    assert case_files.compare_egress_sequence(expected + [other], expected[0] + other + expected[1]) == []
+
+    # the second sub-field starts before the tlast of the first
+    early = expected[0][:-1] + expected[1][:1] + expected[0][-1:] + expected[1][1:]
+    assert case_files.compare_egress_sequence(expected, early)
+    assert case_files.compare_egress_sequence(expected, expected[1] + expected[0])
+    assert case_files.compare_egress_sequence(expected, expected[0])
+
+
 def test_command_line_stream():
     import tempfile
     with tempfile.TemporaryDirectory() as scratch:
@@ -458,7 +480,11 @@
         assert len(words) == 1 + 2 * 256
         assert words[0] >> 256 & 1 == 1
         assert [word >> 258 & 3 for word in words[1:5]] == [0, 1, 0, 1]
-        assert m.main(["stream", stream, first, first]) == 2
+
+        # one tag twice: the second case follows the first
+        assert m.main(["stream", stream, first, first]) == 0
+        again = case_files.read_words(stream)
+        assert again[1:257] == again[257:] and again[257] >> 257 & 1 == 1
         observed = os.path.join(scratch, "egress.hex")
         assert m.main(["compare", os.path.join(first, "egress.hex"),
                        os.path.join(first, "egress.hex")]) == 0
