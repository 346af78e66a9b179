# Held nets routed again from the first pass on, beside wires of the patch
# where the router, holding them as fixed shapes, left a Metal3 short and
# Metal2 spacing violations that only sign-off's routing check and LVS
# reported (eco1-12 and eco1-13 on route-16, eco1-16 and eco1-17 on
# route-18)
_28041_
_28740_
_29534_
_36655_
knee_min\[12\]
net14446
u_knee.ratio_held\[14\]
