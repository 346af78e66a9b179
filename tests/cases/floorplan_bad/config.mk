# ---------------------------------------------------------------
# config.mk  Flow settings that let signals onto TopMetal2
# ---------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2 TopMetal2
