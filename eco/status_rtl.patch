--- a/rtl/pair/rdc_ring_station.sv
+++ b/rtl/pair/rdc_ring_station.sv
@@ -328,7 +328,8 @@
           5'h12:   read_value = {4'h0, load_bit_track[read_track]};
           5'h13:   read_value = load_sample_track[read_track][7:0];
           5'h14:   read_value = load_sample_track[read_track][15:8];
-          5'h15:   read_value = {5'b00000, busy_sync[read_track], frozen_q[read_track], configured_sync[read_track]};
+          5'h15:   read_value = {4'b0000, commit_pending[read_track], busy_sync[read_track], frozen_q[read_track],
+                                 configured_sync[read_track]};
           default: read_value = 8'h00;
         endcase
       end
