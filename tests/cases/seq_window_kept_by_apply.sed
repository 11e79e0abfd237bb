/if (apply) begin/{n;s/window_active <= 1'b0;/window_active <= 1'b1;/}
