# Derivative B2: lane layout targets
