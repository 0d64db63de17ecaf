--- a/model/ed_model.py
+++ b/model/ed_model.py
@@ -149,31 +149,38 @@
     return word
 
 
-def level_segments(levels):
-    """Partition out_data: 32 levels per segment, raster order."""
+def level_segments(levels, mirror=False):
+    """32 values per segment in raster order, as on the partition's out_data.
+
+    With mirror set they follow the mirrored egress instead. Pixel x of a row
+    sits at W-1-x, each row runs from column W/32-1 down to 0, and the last
+    segment is row H-1, column 0.
+    """
     height = len(levels)
     columns = len(levels[0]) // CODE_SEGMENT_PIXELS
     segments = []
     for row in range(height):
-        for col in range(columns):
-            pixels = levels[row][CODE_SEGMENT_PIXELS * col:CODE_SEGMENT_PIXELS * (col + 1)]
-            last = row == height - 1 and col == columns - 1
+        line = levels[row][::-1] if mirror else levels[row]
+        order = range(columns - 1, -1, -1) if mirror else range(columns)
+        for col in order:
+            pixels = line[CODE_SEGMENT_PIXELS * col:CODE_SEGMENT_PIXELS * (col + 1)]
+            last = row == height - 1 and col == (0 if mirror else columns - 1)
             segments.append(CodeSegment(row, col, pack_nibbles(pixels), last))
     return segments
 
 
-def code_segments(levels, table):
-    """Egress tdata: 32 mapped codes per segment, raster order."""
-    return level_segments(map_codes(levels, table))
+def code_segments(levels, table, mirror=False):
+    """Egress tdata: 32 mapped codes per segment, in the order of level_segments."""
+    return level_segments(map_codes(levels, table), mirror)
 
 
 def egress_tuser(tag, color, row, col):
     return (tag & 0x3) | (color & 0x3) << 2 | (row & 0xFFF) << 4 | (col & 0x7F) << 16
 
 
-def egress_beats(levels, table, tag, color):
+def egress_beats(levels, table, tag, color, mirror=False):
     return [Beat(egress_tuser(tag, color, s.row, s.col), s.data, int(s.last))
-            for s in code_segments(levels, table)]
+            for s in code_segments(levels, table, mirror)]
 
 
 # ----------------------------------------------------------------------------
@@ -216,15 +223,15 @@
     return beats
 
 
-def config_data(width, height, tables):
-    data = (width & 0x1FFF) | (height & 0xFFF) << 16
+def config_data(width, height, tables, mirror=0):
+    data = (width & 0x1FFF) | (mirror & 0x1) << case_files.MIRROR_BIT | (height & 0xFFF) << 16
     for color, table in enumerate(tables):
         data |= pack_nibbles(table) << (64 + 64 * color)
     return data
 
 
-def config_beat(width, height, tables):
-    return Beat(ingress_tuser(1, 0, 0, 0, 0, 0), config_data(width, height, tables), 0)
+def config_beat(width, height, tables, mirror=0):
+    return Beat(ingress_tuser(1, 0, 0, 0, 0, 0), config_data(width, height, tables, mirror), 0)
 
 
 def interleave(first_beats, second_beats):
@@ -268,7 +275,7 @@
     inputs = {
         "geometry.hex": [case.width, case.height, case.color, case.tag],
         "tables.hex":   [pack_nibbles(table) for table in case.tables],
-        "config.hex":   [config_data(case.width, case.height, case.tables)],
+        "config.hex":   [config_data(case.width, case.height, case.tables, case.mirror)],
         "samples.hex":  [segment_data(case.samples, row, col)
                          for row in range(case.height) for col in range(case.width // 8)],
     }
@@ -281,7 +288,8 @@
     table = case.tables[case.color]
     return {
         "levels.hex": case_files.format_levels(level_segments(levels)),
-        "egress.hex": case_files.format_egress(egress_beats(levels, table, case.tag, case.color)),
+        "egress.hex": case_files.format_egress(
+            egress_beats(levels, table, case.tag, case.color, case.mirror)),
         "ingress.hex": case_files.format_ingress(
             ingress_beats(case.samples, case.width, case.height, case.tag, case.color)),
     }
@@ -315,13 +323,14 @@
     cases = [case_files.read_case(directory) for directory in arguments.cases]
     first = cases[0]
     for case in cases[1:]:
-        if (case.width, case.height, case.tables) != (first.width, first.height, first.tables):
+        if (case.width, case.height, case.tables, case.mirror) != \
+                (first.width, first.height, first.tables, first.mirror):
             raise ValueError("%s and %s need one configuration" % (first.name, case.name))
         if case.tag == first.tag:
             raise ValueError("%s and %s share tag %d" % (first.name, case.name, case.tag))
     beats = [ingress_beats(case.samples, case.width, case.height, case.tag, case.color)
              for case in cases]
-    sequence = [config_beat(first.width, first.height, first.tables)]
+    sequence = [config_beat(first.width, first.height, first.tables, first.mirror)]
     sequence.extend(interleave(*beats) if len(beats) == 2 else beats[0])
     name = " + ".join(case.name for case in cases)
     case_files.write_hex(arguments.out, "stream.hex", name, "ed_model.py stream",
@@ -347,9 +356,11 @@
                              arguments.amplitude)
     tables = random_tables(random.Random(arguments.table_seed))
     case = case_files.Case(os.path.basename(os.path.normpath(arguments.out)), arguments.width,
-                           arguments.height, arguments.color, arguments.tag, tables, samples)
-    origin = "ed_model.py random (seed %d, table seed %d, amplitude %d)" % (
-        arguments.seed, arguments.table_seed, arguments.amplitude)
+                           arguments.height, arguments.color, arguments.tag, tables, samples,
+                           int(arguments.mirror))
+    origin = "ed_model.py random (seed %d, table seed %d, amplitude %d%s)" % (
+        arguments.seed, arguments.table_seed, arguments.amplitude,
+        ", mirrored" if arguments.mirror else "")
     write_case(arguments.out, case, origin)
     for name, body in expected_files(case).items():
         case_files.write_hex(os.path.join(arguments.out, name), name, case.name, origin, body)
@@ -389,6 +400,7 @@
     generate.add_argument("--amplitude", type=int, default=UNIT)
     generate.add_argument("--color", type=int, default=0, choices=range(COLORS))
     generate.add_argument("--tag", type=int, default=0, choices=range(4))
+    generate.add_argument("--mirror", action="store_true", help="set the mirror flag, bit 13")
     generate.set_defaults(run=command_random)
 
     arguments = parser.parse_args(argv)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -360,6 +360,73 @@
     assert beats[-1].tlast == 1 and sum(b.tlast for b in beats) == 1
 
 
+def test_mirrored_code_segments():
+    levels = [[(3 * row + 5 * p) % 16 for p in range(64)] for row in range(16)]
+    table = [(7 * k + 2) % 16 for k in range(16)]
+    plain = m.code_segments(levels, table)
+    mirrored = m.code_segments(levels, table, mirror=True)
+    assert len(mirrored) == 32
+    assert [(s.row, s.col) for s in mirrored[:4]] == [(0, 1), (0, 0), (1, 1), (1, 0)]
+    assert [s.last for s in mirrored].count(True) == 1
+    assert mirrored[-1].last and (mirrored[-1].row, mirrored[-1].col) == (15, 0)
+
+    # Nibble j of column c holds pixel 32(W/32-1-c) + 31 - j, so pixel x sits at W-1-x.
+    for segment in mirrored:
+        for j in range(32):
+            x = 32 * (1 - segment.col) + 31 - j
+            assert segment.data >> (4 * j) & 0xF == table[levels[segment.row][x]]
+            assert 32 * segment.col + j == 63 - x
+
+    # Each mirrored segment is an unmirrored one with its 32 codes reversed.
+    by_place = {(s.row, s.col): s.data for s in plain}
+    for segment in mirrored:
+        source = by_place[(segment.row, 1 - segment.col)]
+        assert segment.data == m.pack_nibbles([source >> (4 * (31 - j)) & 0xF for j in range(32)])
+
+    beats = m.egress_beats(levels, table, tag=1, color=2, mirror=True)
+    assert beats[0].tuser == 1 | 2 << 2 | 0 << 4 | 1 << 16
+    assert beats[-1].tuser == 1 | 2 << 2 | 15 << 4 | 0 << 16 and beats[-1].tlast == 1
+    assert m.egress_beats(levels, table, tag=1, color=2, mirror=False) == m.egress_beats(levels, table, 1, 2)
+
+
+def test_mirrored_widest_row():
+    samples = m.random_samples(4096, 16, random.Random(9))
+    levels = m.encode_levels(samples, 4096, 16)
+    table = list(range(16))
+    mirrored = m.code_segments(levels, table, mirror=True)
+    assert [s.col for s in mirrored[:128]] == list(range(127, -1, -1))
+    row = plain_encode(samples[:1] + [[(0, 0)] * 4096] * 15, 4096, 16)[0]
+    # read from column 0 up, the mirrored row is the row backwards
+    codes = [s.data >> (4 * j) & 0xF for s in reversed(mirrored[:128]) for j in range(32)]
+    assert codes == row[::-1]
+
+
+def test_config_mirror_bit():
+    tables = [list(range(16))] * 3
+    plain = m.config_beat(64, 16, tables)
+    mirrored = m.config_beat(64, 16, tables, mirror=1)
+    assert plain.tdata >> 13 & 0x7 == 0
+    assert mirrored.tdata >> 13 & 0x7 == 1
+    assert mirrored.tdata ^ plain.tdata == 1 << 13
+    assert mirrored.tuser == plain.tuser
+
+
+def test_mirrored_egress_compare():
+    samples = m.random_samples(128, 16, random.Random(6))
+    levels = m.encode_levels(samples, 128, 16)
+    expected = [(b.tlast, b.tuser, b.tdata)
+                for b in m.egress_beats(levels, list(range(16)), 2, 1, mirror=True)]
+    assert case_files.compare_egress(expected, expected) == []
+
+    # rows may interleave, the columns of a row must fall
+    by_col = sorted(expected[:-1], key=lambda beat: (-(beat[1] >> 16), beat[1] >> 4 & 0xFFF))
+    assert case_files.compare_egress(expected, by_col + expected[-1:]) == []
+    rising = sorted(expected, key=lambda beat: (beat[1] >> 4 & 0xFFF, beat[1] >> 16))
+    assert case_files.compare_egress(expected, rising)
+    plain = [(b.tlast, b.tuser, b.tdata) for b in m.egress_beats(levels, list(range(16)), 2, 1)]
+    assert case_files.compare_egress(expected, plain)
+
+
 def test_egress_compare():
     samples = m.random_samples(64, 16, random.Random(4))
     levels = m.encode_levels(samples, 64, 16)
@@ -399,6 +466,38 @@
                        os.path.join(second, "egress.hex")]) == 1
 
 
+def test_command_line_mirror():
+    import tempfile
+    with tempfile.TemporaryDirectory() as scratch:
+        plain = os.path.join(scratch, "plain")
+        mirrored = os.path.join(scratch, "mirrored")
+        for directory, extra in ((plain, []), (mirrored, ["--mirror"])):
+            assert m.main(["random", directory, "--width", "96", "--height", "16", "--seed", "8",
+                           "--tag", "2", "--color", "1"] + extra) == 0
+            assert m.main(["check", directory]) == 0
+        case = case_files.read_case(mirrored)
+        assert case.mirror == 1 and case_files.read_case(plain).mirror == 0
+        assert case_files.read_words(os.path.join(mirrored, "config.hex"))[0] >> 13 & 0x7 == 1
+
+        # the same codes, each row read from the right
+        levels = plain_encode(case.samples, 96, 16)
+        codes = m.map_codes(levels, case.tables[1])
+        egress = case_files.read_egress(os.path.join(mirrored, "egress.hex"))
+        assert [beat[1] >> 16 for beat in egress[:3]] == [2, 1, 0]
+        for tlast, tuser, tdata in egress:
+            row, col = tuser >> 4 & 0xFFF, tuser >> 16
+            assert tlast == (row == 15 and col == 0)
+            for j in range(32):
+                assert tdata >> (4 * j) & 0xF == codes[row][95 - 32 * col - j]
+
+        assert m.main(["compare", os.path.join(mirrored, "egress.hex"),
+                       os.path.join(mirrored, "egress.hex")]) == 0
+        assert m.main(["compare", os.path.join(mirrored, "egress.hex"),
+                       os.path.join(plain, "egress.hex")]) == 1
+        stream = os.path.join(scratch, "stream.hex")
+        assert m.main(["stream", stream, plain, mirrored]) == 2
+
+
 # ----------------------------------------------------------------------------
 # Committed cases
 # ----------------------------------------------------------------------------
@@ -407,14 +506,17 @@
     names = sorted(name for name in os.listdir(CASES)
                    if os.path.isdir(os.path.join(CASES, name)))
     assert names, "no committed cases"
+    mirrored = 0
     for name in names:
         directory = os.path.join(CASES, name)
         case = case_files.read_case(directory)
+        mirrored += case.mirror
         for file_name, words in m.expected_files(case).items():
             assert case_files.read_words(os.path.join(directory, file_name)) == list(words), \
                 (name, file_name)
         assert m.encode_levels(case.samples, case.width, case.height) == \
             plain_encode(case.samples, case.width, case.height), name
+    assert mirrored, "no mirrored committed case"
 
 
 # ----------------------------------------------------------------------------
--- a/model/case_files.py
+++ b/model/case_files.py
@@ -5,7 +5,10 @@
 import os
 from collections import namedtuple
 
-Case = namedtuple("Case", "name width height color tag tables samples")
+# mirror is bit 13 of the configuration, 0 for cases written before it existed
+Case = namedtuple("Case", "name width height color tag tables samples mirror", defaults=(0,))
+
+MIRROR_BIT = 13
 
 RULE = "// " + "-" * 76
 
@@ -19,7 +22,7 @@
     "config.hex":   "configuration beat tdata of a case",
     "samples.hex":  "input samples, one segment per line",
     "levels.hex":   "expected levels, one code segment per line",
-    "egress.hex":   "expected egress beats in raster order",
+    "egress.hex":   "expected egress beats in the order they leave",
     "ingress.hex":  "ingress beat order of a sub-field",
     "stream.hex":   "ingress beats of one eye, configuration first",
 }
@@ -110,7 +113,11 @@
                 sample = (word >> (32 * s)) & 0xFFFFFFFF
                 row_samples.append((to_signed16(sample & 0xFFFF), to_signed16(sample >> 16)))
         samples.append(row_samples)
-    return Case(name, width, height, color, tag, tables, samples)
+
+    config = read_words(os.path.join(directory, "config.hex"))
+    if len(config) != 1:
+        raise ValueError("%s: config.hex needs one word" % name)
+    return Case(name, width, height, color, tag, tables, samples, config[0] >> MIRROR_BIT & 1)
 
 
 # ----------------------------------------------------------------------------
@@ -153,11 +160,17 @@
 
 def compare_egress(expected, observed):
     """Compare as sets keyed by (tag, row, col). Order within a sub-field is free
-    except that one row leaves in increasing col and the tlast beat comes last."""
+    except that one row leaves in the column order of the expected list
+    (increasing, or decreasing when mirrored) and the tlast beat comes last."""
     errors = []
     wanted = {}
+    place = {}
+    row_size = {}
     for tlast, tuser, tdata in expected:
-        wanted[egress_key(tuser)] = (tlast, tuser, tdata)
+        key = egress_key(tuser)
+        wanted[key] = (tlast, tuser, tdata)
+        place[key] = row_size.get(key[:2], 0)
+        row_size[key[:2]] = place[key] + 1
 
     seen = set()
     last_index = {}
@@ -166,9 +179,10 @@
     for index, (tlast, tuser, tdata) in enumerate(observed):
         key = egress_key(tuser)
         last_index[key[0]] = index
-        if row_col.get(key[:2], -1) >= key[2]:
+        rank = place.get(key, key[2])
+        if row_col.get(key[:2], -1) >= rank:
             errors.append("beat %d: tag %d row %d col %d after a later column" % ((index,) + key))
-        row_col[key[:2]] = max(row_col.get(key[:2], -1), key[2])
+        row_col[key[:2]] = max(row_col.get(key[:2], -1), rank)
         if tlast:
             tlast_index.setdefault(key[0], index)
         if key in seen:
