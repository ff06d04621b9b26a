# Engine top level, final revision
include = ["signoff/engine.toml"]

# Run with -D revision=final. The final revision keeps the base revision's
# outline, pins and pin order.
[frozen]
start = "build/engine/base/final.def"
keep = ["pins", "pin_order", "outline"]
