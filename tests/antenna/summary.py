import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

# violations per rule of a KLayout report database, with the worst
# cumulative ratio of each; any violation fails
tree = ElementTree.parse(sys.argv[1])
root = tree.getroot()
if root.tag != "report-database" or root.find("items") is None:
    sys.exit(f"{sys.argv[1]}: not a complete report database")

counts = collections.Counter()
worst = collections.defaultdict(float)
for item in root.find("items").iter("item"):
    category = item.findtext("category")
    if category is None:
        sys.exit(f"{sys.argv[1]}: an item without a rule")
    rule = category.strip("'")
    counts[rule] += 1
    for value in item.iter("value"):
        match = re.match(r"\[#sum_\w+\] float: (\S+)", value.text or "")
        if match:
            worst[rule] = max(worst[rule], float(match.group(1)))

for rule, count in sorted(counts.items()):
    print(f"antenna: {rule} {count} shapes, worst cumulative ratio {worst[rule]:.1f}")
total = sum(counts.values())
print(f"antenna: {'pass' if total == 0 else 'fail'}, {total} violating shapes")
sys.exit(1 if total else 0)
