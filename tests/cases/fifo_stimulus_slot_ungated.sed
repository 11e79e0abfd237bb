/u_slot_gate (/,/);/s/\.test_enable(test_enable),/.test_enable(test_enable ^ (WIDTH == 64 \&\& i == 22)),/
