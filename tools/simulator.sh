# Simulator calls of the bench script

# Run a bench in four states: FILELIST TOP SEED, then plusargs
sim_four_state() {
  list=$1
  top=$2
  seed=$3
  shift 3
  poppy sim -f "$list" --top "$top" --seed "$seed" --threads 4 "$@"
}

# The same, with the registers of MODULE starting at random two-state values
sim_random_start() {
  list=$1
  top=$2
  seed=$3
  module=$4
  shift 4
  poppy sim -f "$list" --top "$top" --seed "$seed" --threads 4 \
    --two-state=random:"$seed" --two-state-module "$module" "$@"
}
