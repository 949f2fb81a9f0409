// expect: no STACKS table
const Stack STACK[] = {
    {"walk_66", 66, 13, 27.00},
};
