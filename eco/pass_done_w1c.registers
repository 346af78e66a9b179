# Registers whose next state the patch changes
u_knee.pass_done
u_regs.pass_done_flag
