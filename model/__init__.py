# Garrya-OFE reference model
