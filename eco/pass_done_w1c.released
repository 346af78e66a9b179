# Held nets routed again from the first pass on, beside wires of the patch
# where the router, holding them as fixed shapes, left Metal2 spacing
# violations that only sign-off's routing check reported (runs eco1-2, eco1-3)
