"""Reference model, schedule generator and cycle model of the decoder."""
