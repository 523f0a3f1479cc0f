# Patches of release 1.2, applied in this order to a copy of rtl/, tb/, model/,
# tests/ and design.json under build/eco/src by eco/make_copy.py
rtl.patch
model.patch
tb.patch
design.patch

# Write the vectors of the new runs with the patched model
run: python3 model/gen_cases.py dd_threshold dd_threshold_max dd_threshold_write
