// expect: no derivation
const Stack STACKS[] = {
    {"walk_66", 66, 13, 27.00}, {"walk_9000", 9000, 61, 162.00},
};
