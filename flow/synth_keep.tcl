# WRAPPERS
# Flat synthesis may remove or merge what the wrappers hold. The pads, the
# SRAMs, the clock cells and the synchronizer flops are kept as instantiated.
setattr -set keep 1 t:sg13g2_IOPad* t:RM_IHPSG13_* t:sg13g2_mux2_2 t:sg13g2_slgcp_1
setattr -set keep 1 sync_2ff/t:$*dff* reset_sync/t:$*dff*
