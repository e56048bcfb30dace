# Release 1.2: the tile after the sliding-window ECO on release 1.1's
# recovered, routed database
include = "signoff/kab_tile.limits.toml"
design = "designs/kab_tile_eco.json"

[[mode]]
name = "func"
sdc = ["constraints/kab_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kab_tile_shift.sdc"]

[[timing.port]]
name = "rst_n"
input_ns = [0.02, 0.36]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.02, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "*"
input_ns = [0.02, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement, the ECO's new flops are stitched beside flops of their own clock gate, and scan_out is tied low in the RTL"

[files]
synth = "build/eco/tile/synth/synth.v"
def = "build/eco/tile/eco/eco.def"
gds = "build/eco/tile/gds/kab_tile.gds"


# The ECO starts from release 1.1's recovered, routed tile. The patch's
# gates and repair's cells are added under the prefix eco12_ (not named
# here, since no kept kind counts an added gate), its 45 new flops join the
# clock tree as sinks, and the 34 gates of the old mask compare are swept.
[frozen]
start = "build/tile/recover/recovered.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    # gates of the causal compare that the new mask cone replaces
    "u_softcap.u_scale_delay._381_", "u_softcap.u_scale_delay._382_", "u_softcap.u_scale_delay._383_",
    "u_softcap.u_scale_delay._384_", "u_softcap.u_scale_delay._385_", "u_softcap.u_scale_delay._386_",
    "u_softcap.u_scale_delay._387_", "u_softcap.u_scale_delay._388_", "u_softcap.u_scale_delay._389_",
    "u_softcap.u_scale_delay._390_", "u_softcap.u_scale_delay._391_", "u_softcap.u_scale_delay._392_",
    "u_softcap.u_scale_delay._393_", "u_softcap.u_scale_delay._394_", "u_softcap.u_scale_delay._395_",
    "u_softcap.u_scale_delay._396_", "u_softcap.u_scale_delay._397_", "u_softcap.u_scale_delay._398_",
    "u_softcap.u_scale_delay._399_", "u_softcap.u_scale_delay._400_", "u_softcap.u_scale_delay._401_",
    "u_softcap.u_scale_delay._402_", "u_softcap.u_scale_delay._403_", "u_softcap.u_scale_delay._404_",
    "u_softcap.u_scale_delay._405_", "u_softcap.u_scale_delay._406_", "u_softcap.u_scale_delay._407_",
    "u_softcap.u_scale_delay._408_", "u_softcap.u_scale_delay._409_", "u_softcap.u_scale_delay._410_",
    "u_softcap.u_scale_delay._411_", "u_softcap.u_scale_delay._412_", "u_softcap.u_scale_delay._413_",
    "u_softcap.u_scale_delay._414_",
    # new flops of the window, sinks of their banks' clock gates
    "key_window[0]$_DFF_P_", "key_window[1]$_DFF_P_", "key_window[2]$_DFF_P_", "key_window[3]$_DFF_P_",
    "key_window[4]$_DFF_P_", "key_window[5]$_DFF_P_", "key_window[6]$_DFF_P_", "key_window[7]$_DFF_P_",
    "key_window[8]$_DFF_P_", "key_window[9]$_DFF_P_", "key_window[10]$_DFF_P_",
    "key_window[11]$_DFF_P_", "key_window[12]$_DFF_P_", "key_window[13]$_DFF_P_",
    "key_window[14]$_DFF_P_", "u_row_store.g_word[34].shadow_bits[49]$_DFF_P_",
    "u_row_store.g_word[34].shadow_bits[50]$_DFF_P_", "u_row_store.g_word[34].shadow_bits[51]$_DFF_P_",
    "u_row_store.g_word[34].shadow_bits[52]$_DFF_P_", "u_row_store.g_word[34].shadow_bits[53]$_DFF_P_",
    "u_row_store.g_word[34].shadow_bits[54]$_DFF_P_", "u_row_store.g_word[34].shadow_bits[55]$_DFF_P_",
    "u_row_store.g_word[34].shadow_bits[56]$_DFF_P_", "u_row_store.g_word[34].shadow_bits[57]$_DFF_P_",
    "u_row_store.g_word[34].shadow_bits[58]$_DFF_P_", "u_row_store.g_word[34].shadow_bits[59]$_DFF_P_",
    "u_row_store.g_word[34].shadow_bits[60]$_DFF_P_", "u_row_store.g_word[34].shadow_bits[61]$_DFF_P_",
    "u_row_store.g_word[34].shadow_bits[62]$_DFF_P_", "u_row_store.g_word[34].shadow_bits[63]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[49]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[50]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[51]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[52]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[53]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[54]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[55]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[56]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[57]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[58]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[59]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[60]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[61]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[62]$_DFF_P_",
    "u_row_store.g_word[34].current_bits[63]$_DFF_P_",
]
reason = "the functional ECO of release 1.2 replaces the mask compare's gates and adds the window's flops to the row store's word 34 and the key register"

# Targets of the ECO, from the patch's synthesized cones (141 gates and 45
# flops, on 248 nets, each new flop joining 3 more: its scan link, clock
# leaf and scan enable), with 25% on the cells for repair, and 50% on the
# nets for the swept gates' nets and the neighbours that the router
# rewires, besides one net for each repair cell (the specification's ECO
# section)
[[goal]]
figure = "cells_added"
max = 233

[[goal]]
figure = "nets_rerouted"
max = 621

[[goal]]
figure = "cells_moved"
max = 0
