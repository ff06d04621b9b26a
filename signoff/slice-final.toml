# Lookup slice, final revision
include = ["signoff/slice.toml"]

# Run with -D revision=final. The final revision keeps the base revision's
# outline, pins and pin order.
[frozen]
start = "build/slice/base/final.def"
keep = ["pins", "pin_order", "outline"]
