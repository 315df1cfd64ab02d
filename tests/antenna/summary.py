import collections
import re
import sys
import xml.etree.ElementTree as ElementTree

# This copy of the deck credits no diode on another net, so it reads some
# ratios above the kit's own deck. Sign-off's notes for the kit let a ratio
# of up to 220 stand against the limit of 200. Shapes above 220 fail.
STANDING_RATIO = 220.0

tree = ElementTree.parse(sys.argv[1])
root = tree.getroot()
if root.tag != "report-database" or root.find("items") is None:
    sys.exit(f"{sys.argv[1]}: not a complete report database")

failing = collections.Counter()
standing = collections.Counter()
worst = collections.defaultdict(float)
for item in root.find("items").iter("item"):
    category = item.findtext("category")
    if category is None:
        sys.exit(f"{sys.argv[1]}: an item without a rule")
    rule = category.strip("'")
    ratios = []
    for value in item.iter("value"):
        match = re.match(r"\[#sum_\w+\] float: (\S+)", value.text or "")
        if match:
            ratios.append(float(match.group(1)))
    if not ratios:
        sys.exit(f"{sys.argv[1]}: an item of {rule} without a cumulative ratio")
    worst[rule] = max(worst[rule], *ratios)
    if max(ratios) > STANDING_RATIO:
        failing[rule] += 1
    else:
        standing[rule] += 1

for rule in sorted(worst):
    print(f"antenna: {rule} {failing[rule]} shapes over {STANDING_RATIO:.0f}, "
          f"{standing[rule]} standing, worst cumulative ratio {worst[rule]:.1f}")
total = sum(failing.values())
print(f"antenna: {'pass' if total == 0 else 'fail'}, {total} shapes over {STANDING_RATIO:.0f}, "
      f"{sum(standing.values())} standing")
sys.exit(1 if total else 0)
