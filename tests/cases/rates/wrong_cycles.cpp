// expect: engine 27.01 against 27.00
const Stack STACKS[] = {
    {"walk_66", 66, 13, 27.01},
};
