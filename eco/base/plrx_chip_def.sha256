# SHA-256 of the release 1.3 routed DEF (plrx_chip.def of the sign-off build), written by make eco-base-digests with sha256sum. Edit the generator, not this file.
4c6e81530c41dc95891bfd98fd67ca5ed567a17cac280a96a3f1459c40d1990d  plrx_chip.def
