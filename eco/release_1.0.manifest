# release 1.0's final database as released: SHA-256 and size of each file, from a clean build of commit
# 6ed676070f6dd357b0bf953693cf2fbc1f228d2f. The netlist and the SPEF are those of that build's hand-off
# manifest (cde_slice.v and cde_slice_FF.spef are copies of them); the hand-off has no DEF, so its line
# comes from sha256sum in the same build folder. checks/release_start.py compares a rebuild with it.
bf67d0572bf9f580070f26a0835a689b2ffb36b9c43b0346518e6bfa17ae5f59 18884130 6_final.v
b73a2308a11f10b745f7d5d159aa655e195725d749cf8ebc446bd9bcee2f5147 67907673 6_final.def
392420d3817851a31a55976d42d4424e450daf106738318fcd16c84856fa3ef2 43055356 6_final.spef
