"""Reference model of Raiatea-NPU and its test-image generator."""
