import re
import sys
import xml.etree.ElementTree as tree

# python3 scripts/drc_compare.py BEFORE.lyrdb AFTER.lyrdb RULE_PATTERN
# counts the markers of each rule that matches, in both, and fails on a
# marker of the second that the first lacks


def markers(path):
    found = {}
    root = tree.parse(path).getroot()
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        values = tuple(sorted(value.text for value in item.iter("value")))
        found.setdefault(category, set()).add(values)
    return found


if len(sys.argv) != 4:
    sys.exit("drc_compare: BEFORE AFTER RULE_PATTERN")
before, after = markers(sys.argv[1]), markers(sys.argv[2])
pattern = re.compile(sys.argv[3])
new = 0
print(f"{'rule':<16} {'before':>8} {'after':>8} {'new':>6}")
for rule in sorted(set(before) | set(after)):
    if not pattern.match(rule):
        continue
    added = after.get(rule, set()) - before.get(rule, set())
    new += len(added)
    print(f"{rule:<16} {len(before.get(rule, ())):>8} {len(after.get(rule, ())):>8} {len(added):>6}")
judged = [rule for rule in set(before) | set(after) if pattern.match(rule)]
print(f"rules with markers that match {sys.argv[3]}: {len(judged)}")
if new:
    print(f"FAIL drc_compare: {new} markers that {sys.argv[1]} lacks")
    sys.exit(1)
print("PASS drc_compare: no marker that the first layout lacks")
