# Derivative B2: bench copies and function checks
