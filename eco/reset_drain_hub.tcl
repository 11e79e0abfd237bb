cells {{name {awake_inv} master {INVx1_ASAP7_75t_R} pins {Y {net {awake_on}} A {register {u_hub_regs.awake$_DFF_P_} pin {QN}}}} {name {psel_gate} master {AND2x2_ASAP7_75t_R} pins {Y {net {psel_held}} A {net {awake_on}} B {at {{_03678_} {B}}}}} {name {live_inv} master {INVx1_ASAP7_75t_R} pins {Y {net {live_on}} A {register {u_hub_regs.live_q$_SDFF_PP0_} pin {QN}}}} {name {armed_gate} master {OR2x2_ASAP7_75t_R} pins {Y {net {armed_or_reset}} A {at {{_04676_} {B1}}} B {register {u_hub_regs.live_q$_SDFF_PP0_} pin {QN}}}}}
added {{name {u_hub_regs.awake$_DFF_P_} master {DFFHQNx1_ASAP7_75t_R} pins {D {at {{_05450_} {B}}}} clock {peers {{u_hub_regs.pready_q$_SDFFE_PP0P_} {u_hub_regs.pslverr_q$_SDFFE_PP0P_} {u_hub_regs.refused$_SDFFE_PP0P_} {u_hub_regs.state[0]$_SDFFE_PP0P_} {u_hub_regs.state[1]$_SDFFE_PP0P_} {u_hub_regs.state[2]$_SDFFE_PP0P_} {u_hub_regs.state[3]$_SDFFE_PP0P_} {u_hub_regs.tile_penable$_SDFFE_PP0P_}}} outputs {QN {awake_qn}}} {name {u_hub_regs.live_q$_SDFF_PP0_} master {DFFHQNx1_ASAP7_75t_R} pins {D {at {{_05450_} {Y}}}} clock {peers {{u_hub_regs.pready_q$_SDFFE_PP0P_} {u_hub_regs.pslverr_q$_SDFFE_PP0P_} {u_hub_regs.refused$_SDFFE_PP0P_} {u_hub_regs.state[0]$_SDFFE_PP0P_} {u_hub_regs.state[1]$_SDFFE_PP0P_} {u_hub_regs.state[2]$_SDFFE_PP0P_} {u_hub_regs.state[3]$_SDFFE_PP0P_} {u_hub_regs.tile_penable$_SDFFE_PP0P_}}} outputs {QN {live_qn}}}}
changed {}
removed_registers {}
rewire {{inst {_03678_} pin {B} leaf {net {psel_held}}} {inst {_04672_} pin {A} leaf {net {live_on}}} {inst {_04684_} pin {A} leaf {net {live_on}}} {inst {_04676_} pin {B1} leaf {net {armed_or_reset}}}}
