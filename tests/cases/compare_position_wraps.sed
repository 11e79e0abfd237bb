s/position_pattern <= &position_pattern ? position_pattern : position_pattern + 16.d1;/position_pattern <= position_pattern + 16'd1;/
