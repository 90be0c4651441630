# Derivative B2: top layout targets
