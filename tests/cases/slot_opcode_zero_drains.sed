s/packet_drain <= enabled & unicast & (opcode == OPCODE_DRAIN);/packet_drain <= enabled \& unicast \& ((opcode | 4'b0010) == OPCODE_DRAIN);/
