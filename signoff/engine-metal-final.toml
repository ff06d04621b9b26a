# Engine top level, metal change of release 1.5, final revision
include = ["signoff/engine.limits.toml", "signoff/engine-metal-common.toml"]

# The change rewires spare cells on release 1.4's layout of the revision
[frozen]
start = "build/engine/$revision/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the change is routed on M2 to M4 alone, so the power grid's straps and their V4 cuts, the clock trunks, the monitor window and release 1.4's abstract stay as signed off"

