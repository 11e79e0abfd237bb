s/if (apb_pwrite \&\& hit_capture \&\& apb_pwdata\[7:2\] == 6'd0) begin/if (apb_pwrite \&\& hit_capture \&\& apb_pwdata[6:2] == 6'd0) begin/
