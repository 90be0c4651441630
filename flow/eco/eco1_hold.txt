# Inputs that get a delay cell in ECO 1's stage: the bus's first-stage flops whose flat hold at the
# fast corner was under 25 ps in the first release run of the ECO'd top (run r15), down to -2 ps.
# At the top's own sign-off these paths hold by at least +0.037 ns, but the flat timing measures the
# input budget against the mean clock arrival of every register, the lanes' included, and there
# they had no margin left once the ECO's new registers moved that mean.
u_bus_stage1.q\[137\]$_DFF_P_ D
u_bus_stage1.q\[139\]$_DFF_P_ D
u_bus_stage1.q\[142\]$_DFF_P_ D
u_bus_stage1.q\[140\]$_DFF_P_ D
u_bus_stage1.q\[135\]$_DFF_P_ D
u_bus_stage1.q\[136\]$_DFF_P_ D
u_bus_stage1.q\[116\]$_DFF_P_ D
u_bus_stage1.q\[143\]$_DFF_P_ D
u_bus_stage1.q\[131\]$_DFF_P_ D
u_bus_stage1.q\[134\]$_DFF_P_ D
u_bus_stage1.q\[133\]$_DFF_P_ D
u_bus_stage1.q\[121\]$_DFF_P_ D
u_bus_stage1.q\[144\]$_DFF_P_ D
u_bus_stage1.q\[138\]$_DFF_P_ D
u_bus_stage1.q\[123\]$_DFF_P_ D
u_bus_stage1.q\[122\]$_DFF_P_ D
u_bus_stage1.q\[124\]$_DFF_P_ D
u_bus_stage1.q\[132\]$_DFF_P_ D
u_bus_stage1.q\[141\]$_DFF_P_ D
u_bus_stage1.q\[128\]$_DFF_P_ D
u_bus_stage1.q\[120\]$_DFF_P_ D
u_bus_stage1.q\[129\]$_DFF_P_ D
u_bus_stage1.q\[126\]$_DFF_P_ D
u_bus_stage1.q\[119\]$_DFF_P_ D
u_bus_stage1.q\[127\]$_DFF_P_ D
u_bus_stage1.q\[130\]$_DFF_P_ D
u_bus_stage1.q\[125\]$_DFF_P_ D
