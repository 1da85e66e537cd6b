# laypnr's options for the clock trees

# Bound the skew. Unbounded, the builder spends skew on data paths, and the
# registers on port paths must stay within 30 ps of the clock's mean arrival.
set tree_options {-max_skew 30}
