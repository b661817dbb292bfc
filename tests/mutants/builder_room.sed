# ------------------------------------------------------------------
# builder_room.sed  report room test inverted in the packet builder
# ------------------------------------------------------------------

166s/end else if (result_valid \&\& bursts_combined > reports_done) begin/end else if (!(result_valid \&\& bursts_combined > reports_done)) begin/
