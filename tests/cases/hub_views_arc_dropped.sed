/^    pin("test_si\[1\]") {$/,/^    }$/s/related_pin : "clk_test"/related_pin : "test_mode"/
