"""Reference model of the Kamsack-ABE numerics and its tables."""
