# The partition is filled on Metal1 to Metal5 only. The top runs buses on
# TopMetal1 between the partition's straps and its own TopMetal2 straps
# across it, and R23's flat DRC found them within 3 um of the partition's
# TopMetal fill (TM1Fil.c, TM2Fil.c). TopMetal fill is left to the chip's
# assembly, which sees both levels.
set rules $::env(OBJECTS_DIR)/fill_metal1_to_metal5.json
exec python3 -c {
import json, sys
rules = json.load(open(sys.argv[1]))
for layer in ("TopMetal1", "TopMetal2"):
    del rules["layers"][layer]
json.dump(rules, open(sys.argv[2], "w"), indent=2)
} $::env(FILL_CONFIG) $rules
set ::env(FILL_CONFIG) $rules
