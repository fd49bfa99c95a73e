# ------------------------------------------------------------------
# cockle_dde.coverage.toml : code that no input of cockle_dde reaches
# ------------------------------------------------------------------

# The delineator gives four bytes in every payload word but a frame's last
# (count_one is 4 while more than four bytes remain), so the packer holds 0
# or 4 bytes ahead of a last word and never more than 8 after it.
[[coverage.exclude]]
module = "cdde_frame_writer"
text   = ["assign word_next = pack_flush ? pack_data : window[95:32];"]
reason = "pack_flush needs more than 8 bytes at a frame's last word, and the packer holds at most 8 there"

# word_last follows a taken word or pack_flush. A first word with a PLI
# outside 64 to 2000 is never taken, and pack_flush never rises.
[[coverage.exclude]]
module = "cdde_frame_writer"
text   = ["if (word_last && !mark_length_ok)"]
reason = "a first word that fails the length check is never taken, so it never ends a word"

# The remapper's descriptor request is granted ahead of the other two
# ports (desc_remap_grant = desc_remap_request in the frame store).
[[coverage.exclude]]
module = "cdde_remapper"
text   = ["if (desc_remap_grant)"]
reason = "the request is made only in NEXT_READ and is granted in the same cycle"
