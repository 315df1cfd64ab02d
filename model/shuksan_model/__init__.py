"""Bit-exact reference model of the Shuksan-CE channel estimator."""
